# Scan chains by leaf of the clock tree.
# The chains are stitched by location before the tree is built, so a link often joins flops on
# two leaves of the tree, and the hold repair pads it for their skew: in the bank's C0 layout 633
# of 1,559 hold cells sat on scan links. With the tree built, the flops of each leaf net stay
# together: the leaves follow each other in a serpentine of their centres by bands of
# scan_leaf_band um, each leaf's flops in a serpentine of their own rows, and the walk is cut
# into equal chains. Each chain keeps its head (the net that its scan input port or port buffer
# drives) and its tail (the pin that the last flop drove), and buffers left without a load are
# taken out. Returns the number of flops stitched.

proc c0_trace_head {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "stitch_leaves: no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "stitch_leaves: no scan flop behind $port"
    }
    set net $next
  }
}

# The pin that takes the chain's last flop: the input of the port's buffer, or the port.
proc c0_trace_tail {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "stitch_leaves: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [list iterm [[$iterm getInst] findITerm A]]
    }
  }
  return [list bterm $bterm]
}

proc c0_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine key of a point: its band and its place along the band, reversed in every other band.
proc c0_serpentine {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc stitch_leaves {block chains band_um} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_um * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [c0_trace_head $block "scan_in\[$chain\]"]
    lappend tails [c0_trace_tail $block "scan_out\[$chain\]"]
  }

  # leaves and their flops
  set leaves {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "stitch_leaves: [$inst getName] has no clock"
    }
    dict lappend leaves [$clock getName] $inst
    lappend flops $inst
  }
  set walk {}
  dict for {leaf insts} $leaves {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [c0_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      lappend members [list $inst {*}[c0_serpentine $x $y $row_height]]
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    set count [llength $insts]
    lappend walk [list [lmap member $members {lindex $member 0}] \
      {*}[c0_serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band]]
  }
  set walk [lsort -integer -index 2 $walk]
  set walk [lsort -integer -index 1 $walk]
  set order {}
  foreach entry $walk {
    lappend order {*}[lindex $entry 0]
  }

  # take the old links off
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  foreach tail $tails {
    lassign $tail kind object
    if {$kind eq "iterm"} {
      $object disconnect
    }
  }
  set head_names [lmap net $heads {$net getName}]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      # The chains' heads and the buffers of the scan input ports stay.
      if {$out ne "NULL" && [lsearch -exact $head_names [$out getName]] >= 0} {
        continue
      }
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
        continue
      }
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }

  # new links
  set per_chain [expr {int(ceil(double([llength $order]) / $chains))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [lindex $heads $chain]
    foreach inst [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_qn"]
        $qn connect $net
      }
    }
    lassign [lindex $tails $chain] kind object
    if {$kind eq "iterm"} {
      $object connect $net
    } else {
      set old [$object getNet]
      if {$old ne "NULL"} {
        $object disconnect
      }
      $object connect $net
    }
  }
  puts "stitch_leaves: [llength $order] flops on [dict size $leaves] leaves in $chains chains, $removed buffers left without a load taken out"
  return [llength $order]
}
