set block [ord::get_db_block]

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $scan_chains} {
  error "stitch: [llength $flops] scan flops for $scan_chains chains"
}

# Rows of flops are walked in a serpentine, bottom to top, and the walk is cut into equal
# chains, so each chain stays in one band of the block.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set order {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {$y / $row_height}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend order [list $inst $row $key]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 1 $order]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Partitions join the chains from north to south, so that every chain ends at the partition
# nearest the scan outputs on the top's south edge.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend partitions [list $inst $y $x]
  }
}
set partitions [lmap entry [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $partitions]] {lindex $entry 0}]

set per_chain [expr {int(ceil(double([llength $order]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set net [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block $inst]
  }

  # Partition chains follow the level's own segment, in placement order.
  foreach partition $partitions {
    set scan_in [$partition findITerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set scan_out [$partition findITerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$partition getName]_scan_out_$chain"]
      $scan_out connect $net
    }
  }

  # The scan output leaves its tie net for the end of the chain.
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} {
    error "stitch: no port scan_out\[$chain\]"
  }
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out connect $net
  puts "stitch: chain $chain has [llength $members] flops and [llength $partitions] partitions"
}
