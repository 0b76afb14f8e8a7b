source $env(FLOW_DIR)/common/corners.tcl
read_db $env(LEVEL_DIR)/5_place.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(LEVEL_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank array
set bank_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uoc_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {$bank_box eq ""} {
    set bank_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bank_box x1 y1 x2 y2
  set bank_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {$bank_box eq ""} {
  error "cts: no bank found"
}
lassign $bank_box bank_x1 bank_y1 bank_x2 bank_y2
set bank_center_x [expr {($bank_x1 + $bank_x2) / 2}]
set spine_west $bank_x1
set spine_east $bank_x2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uoc_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $bank_center_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set spine_x [expr {($spine_west + $spine_east) / 2}]
set die [$block getDieArea]
set north_y [expr {($bank_y2 + [$die yMax]) / 2}]

# scan chains in ring order
# Placement stitched the top's flops in rows across the whole die, so each row with flops in
# both the west and the east column crossed the bank array: 160 links of 250 um or more, which
# crowded the mouths of the middle channel. The top's own segment of each chain is stitched
# again along the four sides in turn, clockwise from the north-west corner.
proc scan_driver {net} {
  # the flop or port that drives a scan net, through buffers
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list port $bterm]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [list inst $inst $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# the net that starts each chain and the partition pin that it reaches
# A chain starts on the output of its port's buffer, which stays.
set chain_heads {}
set chain_tails {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
      set net [[$inst findITerm Y] getNet]
    }
  }
  dict set chain_heads $chain $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
      continue
    }
    set from [scan_driver [$iterm getNet]]
    if {[lindex $from 0] eq "inst" && ![[[lindex $from 1] getMaster] isBlock]} {
      dict set chain_tails $chain $iterm
    }
  }
}
if {[dict size $chain_heads] != $scan_chains || [dict size $chain_tails] != $scan_chains} {
  error "cts: found [dict size $chain_heads] chain heads and [dict size $chain_tails] partition entries for $scan_chains chains"
}

# walk order
# A flop's place on the walk: its side, its slice along the side and its distance across, which
# runs the other way in every other slice.
proc ring_place {x y {side ""}} {
  global bank_x1 bank_y1 bank_x2 bank_y2 scan_slice dbu
  if {$side eq ""} {
    set sides [list [list 0 [expr {$bank_y2 - $y}]] [list 1 [expr {$bank_x2 - $x}]] \
      [list 2 [expr {$y - $bank_y1}]] [list 3 [expr {$x - $bank_x1}]]]
    set side [lindex [lsort -integer -index 1 $sides] 0 0]
  }
  switch $side {
    0 {set along $x; set across $y}
    1 {set along [expr {-$y}]; set across $x}
    2 {set along [expr {-$x}]; set across $y}
    3 {set along $y; set across $x}
  }
  set slice [expr {int(floor(double($along) / round($scan_slice * $dbu)))}]
  set key [expr {$slice % 2 ? -$across : $across}]
  return [list $side $slice $key]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_ring {ring} {
  set ring [lsort -integer -index 3 $ring]
  set ring [lsort -integer -index 2 $ring]
  return [lsort -integer -index 1 $ring]
}

set ring {}
foreach inst $scan_flops {
  lappend ring [list $inst {*}[ring_place {*}[inst_center $inst]]]
}
set ring [sort_ring $ring]

# Takes the chains' links off, with the buffers that served them alone, and links the flops
# along the ring, a quarter of it for each chain.
proc stitch_ring {ring} {
  global block scan_flops chain_heads chain_tails port_buffers scan_chains
  foreach inst $scan_flops {
    [$inst findITerm SI] disconnect
  }
  dict for {chain iterm} $chain_tails {
    $iterm disconnect
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || $inst in $port_buffers} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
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

  set per_chain [expr {int(ceil(double([llength $ring]) / $scan_chains))}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [dict get $chain_heads $chain]
    foreach entry [lrange $ring [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    [dict get $chain_tails $chain] connect $net
  }
  return $removed
}
set removed [stitch_ring $ring]
puts "cts: [llength $ring] scan flops stitched again along the sides, $removed scan buffers removed"

# scan enable tree
# As in the partitions, the net is repaired with its case analysis lifted and then kept from
# the later repairs, because the functional constraints keep it out of the electrical repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_sdc $env(SDC)
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# clock wires priced as M5, as in the partitions
set_wire_rc -clock -layer M5

# partition clock pins off the tree
# The tree builder would put the partitions on a macro tree of their own. Their clock pins come
# off the tree here and are hung on it below, ahead of the top's registers by the partitions'
# own insertion delay.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: partition [$inst getName] has no clock"
  }
  lappend partition_pins $pin
  $pin disconnect
}
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name and place in dbu of what drives a net of the tree, the clock port included.
proc net_source {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    return [list [pin_name $driver] $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Nets of the tree below a net, with the same polarity.
proc tree_nets {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    if {!$inverted} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] eq "NULL"} {
        continue
      }
      set flip [string match INV* [$master getName]]
      lappend queue [$out getNet] [expr {$inverted ^ $flip}]
    }
  }
  return $found
}

# partition insertion delay
# A partition's view carries its clock tree as the min and max clock tree path arcs of its clock
# pin, the earliest and the latest of its sinks, each with its derate. Their mean at the pin's
# slew stands for the partition's mean register arrival.
proc view_latency {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set latency {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\)[^"]*"([^"]+)"} [string range $text $at end] -> template values]} {
      error "cts: $lib_file has no ${side}_clock_tree_path arc"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index]} {
      error "cts: $lib_file has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    set x [expr {min(max($slew, [lindex $index 0]), [lindex $index $last])}]
    for {set i 0} {$i < $last - 1 && [lindex $index [expr {$i + 1}]] < $x} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    lappend latency [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
  }
  return $latency
}

proc partition_lib {master corner} {
  foreach lib $::env(PARTITION_LIBS) {
    if {[file tail $lib] eq "${master}_SS.lib"} {
      return [string map [list _SS.lib _${corner}.lib] $lib]
    }
  }
  error "cts: no view of $master"
}

# The partition's mean register arrival behind its clock pin comes from the file that its views
# step writes beside each timing view. The midpoint of the view's clock tree arcs is printed
# beside it for comparison.
proc partition_latency {pin corner slew} {
  set lib [partition_lib [[[$pin getInst] getMaster] getName] $corner]
  set file [string map {.lib .latency} $lib]
  if {![file exists $file]} {
    error "cts: no register latency $file beside the view $lib"
  }
  set channel [open $file]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $channel]] \n] {#*}]
  close $channel
  if {[llength $lines] != 1 || ![string is double -strict [lindex $lines 0]]} {
    error "cts: $file holds no single latency"
  }
  return [lindex $lines 0]
}

proc partition_arc_midpoint {pin corner slew} {
  lassign [view_latency [partition_lib [[[$pin getInst] getMaster] getName] $corner] $slew] early late
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin} {
  return [get_property [get_pins [pin_name $pin]] slew_max]
}

# Slow-corner arrival at a partition's registers, through its pin and its own tree.
proc partition_arrival {pin} {
  return [expr {[clock_arrival [pin_name $pin] SS] + [partition_latency $pin SS [pin_slew $pin]]}]
}

# Each partition gets a buffer of its own between a net of the tree and its clock pin. Of the
# given nets, those whose driver arrives before the target are tried, each with the buffer at
# five points between the driver and the pin, and the choice nearest the target within the
# slew aim is kept, a late one counting three times. The buffer, made on the first try, is
# returned.
proc hang_pin {pin buffer nets target} {
  global dbu partition_clock_buffer clock_max_slew
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach net $nets {
    lassign [net_source $net] source source_x source_y
    if {$source eq "" || ($buffer ne "NULL" && [string match "[$buffer getName]/*" $source])} {
      continue
    }
    if {[clock_arrival $source SS] >= $target} {
      continue
    }
    foreach share {0.0 0.25 0.5 0.75 1.0} {
      set x [expr {round($source_x + $share * ($pin_x - $source_x))}]
      set y [expr {round($source_y + $share * ($pin_y - $source_y))}]
      if {$buffer eq "NULL"} {
        $pin connect $net
        insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list [pin_name $pin]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name partition_clock -net_name partition_clock
        set buffer [[net_driver [$pin getNet]] getInst]
      } else {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation $x $y
      }
      estimate_parasitics -placement
      set slew [expr {max([pin_slew [$buffer findITerm A]], [pin_slew $pin])}]
      set early [expr {$target - [clock_arrival [pin_name $pin] SS]}]
      set miss [expr {($early < 0 ? -3 * $early : $early) + 10 * max(0.0, $slew - $clock_max_slew)}]
      if {$best eq "" || $miss < [lindex $best 3]} {
        set best [list $net $x $y $miss]
      }
    }
  }
  if {$buffer eq "NULL" || $best eq ""} {
    error "cts: no net of the tree arrives before [format %.1f $target] ps for [pin_name $pin]"
  }
  lassign $best net x y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  return $buffer
}

# Nets of the tree whose driver lies nearest a pin, and arrives before a time, at most count.
proc nearest_nets {pin nets before count} {
  set box [$pin getBBox]
  set ranked {}
  foreach net $nets {
    lassign [net_source $net] source x y
    if {$source eq "" || [string match partition_clock* $source] || [clock_arrival $source SS] >= $before} {
      continue
    }
    lappend ranked [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $net]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Sinks of the tree below a net, through its buffers, inverters and clock gates.
proc tree_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean arrival of at most 200 pins of a list, spread evenly over it.
proc sample_mean {pins {corner SS}} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set total [expr {$total + [clock_arrival [lindex $pins $i] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# A buffer in front of a pin at a place in dbu; returns the new instance.
proc buffer_before {pin cell x y name} {
  global dbu
  insert_buffer -buffer_cell $cell -load_pins [list [pin_name $pin]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
  set buffer [[net_driver [$pin getNet]] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

# Takes out a buffer that drives one pin, and puts the pin back on the buffer's input net.
proc remove_before {buffer pin} {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  $pin connect $in_net
}

# Buffers in front of a pin, each of the size whose delay best fits the lag that is left, until
# a measure (a command) is within the tolerance of a target. A buffer that would leave the
# measure further off than before is taken out again. Returns the buffers.
proc delay_to {pin measure target name} {
  global clock_delay_buffers clock_balance_tolerance
  set added {}
  while {[llength $added] < 20} {
    estimate_parasitics -placement
    set lag [expr {$target - [uplevel #0 $measure]}]
    if {$lag < $clock_balance_tolerance} {
      break
    }
    lassign [[$pin getInst] getLocation] x y
    set buffer [buffer_before $pin [lindex $clock_delay_buffers 0] $x $y $name]
    set best {}
    foreach cell $clock_delay_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs($target - [uplevel #0 $measure])}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    if {[lindex $best 1] >= $lag} {
      remove_before $buffer $pin
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    lappend added $buffer
  }
  return $added
}

# regions of the tree
# The top's registers lie round the bank array, most of them in the east column, and the clock
# port is at the middle of the north edge. Left to itself the tree builder drew its root in the
# channel south of the banks and joined the four sides with single wires of up to 600 um, so
# each side and the clock gates get a tap, fed over a trunk of buffers, and the tree is built
# below the taps.
lassign [center [$clock_port getBBox]] port_x port_y
# A unit region named in clock_tap_regions has a tap of its own: the slot control registers in
# the north-west corner hung 140 um from the north side's tap, behind wire repeaters of the
# tree's wire repair, and came 77 ps after the registers' mean at the slow corner.
# The clock gates of each side have a tap of their own. With one tap for the gates of the east
# column and of both strips, the gated registers came 210 to 380 ps after the other sides' before
# balancing, and every side was then delayed to them (top registers at 657 ps at the slow corner).
set region_pins [dict create north {} west {} east {} south {}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [center [$iterm getBBox]] x y
  set distances [list [list north [expr {$bank_y2 - $y}]] [list south [expr {$y - $bank_y1}]] \
    [list west [expr {$x - $bank_x1}]] [list east [expr {$bank_x2 - $x}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  set region [[$iterm getInst] getRegion]
  if {$region ne "NULL" && [$region getName] in $clock_tap_regions} {
    dict lappend region_pins [$region getName] $iterm
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend region_pins gates_$side $iterm
  } else {
    dict lappend region_pins $side $iterm
  }
}

set taps {}
set trunk_buffers {}
dict for {region pins} $region_pins {
  if {![llength $pins]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [center [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_x [expr {$sum_x / [llength $pins]}]
  set tap_y [expr {$sum_y / [llength $pins]}]
  insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [lmap iterm $pins {pin_name $iterm}] \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name clock_tap_$region -net_name clock_tap_$region
  set tap [[net_driver [[lindex $pins 0] getNet]] getInst]
  [[$tap findITerm Y] getNet] setSigType CLOCK
  lappend trunk_buffers $tap

  # trunk from the port, along the north strip and down a column, or down the spine
  switch [regsub {^gates_} $region ""] {
    north {set path [list $port_x $port_y $tap_x $tap_y]}
    south {set path [list $port_x $port_y $spine_x $north_y $spine_x $tap_y $tap_x $tap_y]}
    default {set path [list $port_x $port_y $port_x $north_y $tap_x $north_y $tap_x $tap_y]}
  }
  set lengths {0}
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    lappend lengths [expr {[lindex $lengths end] + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set step [expr {round($clock_trunk_step * $dbu)}]
  set pin [$tap findITerm A]
  set trunk 0
  for {set along [expr {[lindex $lengths end] - $step}]} {$along > 0} {set along [expr {$along - $step}]} {
    for {set leg 1} {[lindex $lengths $leg] < $along} {incr leg} {}
    set share [expr {double($along - [lindex $lengths [expr {$leg - 1}]]) /
      max(1, [lindex $lengths $leg] - [lindex $lengths [expr {$leg - 1}]])}]
    lassign [lrange $path [expr {2 * $leg - 2}] [expr {2 * $leg + 1}]] x0 y0 x1 y1
    set buffer [buffer_before $pin $clock_trunk_buffer [expr {round($x0 + $share * ($x1 - $x0))}] \
      [expr {round($y0 + $share * ($y1 - $y0))}] clock_trunk_$region]
    set pin [$buffer findITerm A]
    lappend trunk_buffers $buffer
    incr trunk
  }
  dict set taps $region $tap
  puts [format "cts: %s tap for %d sinks at %.1f %.1f um behind %d trunk buffers" $region [llength $pins] \
    [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] $trunk]
}

# One buffer at the port drives the trunks, so that the port's own driver sees a short net.
set port_loads [lmap iterm [$root_net getITerms] {pin_name $iterm}]
insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $port_loads \
  -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] \
  -buffer_name clock_root -net_name clock_root
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set trunk_net [[$root_buffer findITerm Y] getNet]
$trunk_net setSigType CLOCK
lappend trunk_buffers $root_buffer

# clock tree below the taps, and behind the clock gates
# The tree behind a clock gate is built only if its net is named, and is not balanced against
# the rest, so the gates have a region of their own.
set tree_nets {}
dict for {region tap} $taps {
  if {![string match gates* $region]} {
    lappend tree_nets [[[$tap findITerm Y] getNet] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set gates_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_max_diameter $clock_cluster_diameter -clk_nets $tree_nets
set gates_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$gates_after != $gates_before} {
  error "cts: $gates_before clock gates before the tree and $gates_after after it"
}

# A clock buffer whose sinks lie in a unit's region joins that region at their centre. The
# legalizer keeps other cells out of a region, and had moved a leaf buffer of the ops queue
# 50 um into the middle channel, where its net reached 88 ps of slew once routed.
# The trunks stay where they were drawn: a trunk buffer, and a wire buffer whose sinks are all
# of the trunk, had joined the region of the tap that it feeds, which left 160 to 260 um of wire
# in front of it (214 to 248 ps of slew on the routed top).
set trunk {}
foreach buffer $trunk_buffers {
  dict set trunk [$buffer getName] 1
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $trunk [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [lmap iterm [[$out getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    if {[llength $sinks] && [llength [lmap sink $sinks {expr {[dict exists $trunk $sink] ? [continue] : $sink}}]] == 0} {
      dict set trunk [$inst getName] 1
      set grown 1
    }
  }
}
# The joins come before the regions are balanced, since a buffer that joins moves to its sinks'
# centre: made after the balance, they left the regions' mean arrivals 70 ps apart at the slow
# corner. Passes repeat until none joins, since a buffer's sinks may join in a later pass: a
# buffer above five leaves of the fill stage stayed out in one pass, and the legalizer put it
# 150 um away, behind 117 ps of clock delay.
set joined 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![regexp {^BUF} [[$inst getMaster] getName]]
        || [dict exists $trunk [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sink_x 0
    set sink_y 0
    set count 0
    set regions {}
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [center [$iterm getBBox]] x y
      incr sink_x $x
      incr sink_y $y
      incr count
      lappend regions [[$iterm getInst] getRegion]
    }
    set regions [lsort -unique $regions]
    if {$count == 0 || [llength $regions] != 1 || [lindex $regions 0] eq "NULL"} {
      continue
    }
    set region [lindex $regions 0]
    set x [expr {$sink_x / $count}]
    set y [expr {$sink_y / $count}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $region addInst $inst
        $inst setLocation $x $y
        incr joined
        set again 1
        break
      }
    }
  }
}
puts "cts: $joined clock buffers join the region of their sinks, [dict size $trunk] of the trunks stay"

# scan chains by leaf of the tree
# Along the ring the chains went from one of the ops queue's gated entries to another at nearly
# every flop, and the hold repair padded most of those links: 5,272 of 7,086 hold buffers sat on
# the ops queue's scan inputs, 8.2% of the top's cell area all told. With the tree built, the
# flops of the units named in scan_leaf_units stay together on the walk with the others of their
# leaf net: the leaves follow each other in the ring order of their centres, on each side, and
# each leaf's flops in ring order. Every other flop keeps its own place on the ring; with every
# flop grouped so, the chains' wire doubled, and the detailed route of the spine's middle failed.
set leaves {}
foreach inst $scan_flops {
  set group [$inst getName]
  foreach unit $scan_leaf_units {
    if {[string match $unit.* $group]} {
      set group [[[$inst findITerm CLK] getNet] getName]
      break
    }
  }
  dict lappend leaves $group $inst
}
set clusters {}
dict for {leaf insts} $leaves {
  set by_side {}
  foreach inst $insts {
    set place [ring_place {*}[inst_center $inst]]
    dict lappend by_side [lindex $place 0] [list $inst {*}$place]
  }
  dict for {side members} $by_side {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [inst_center [lindex $member 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lassign [ring_place [expr {$sum_x / $count}] [expr {$sum_y / $count}] $side] - slice key
    lappend clusters [list [sort_ring $members] $side $slice $key]
  }
}
set ring {}
foreach cluster [sort_ring $clusters] {
  lappend ring {*}[lindex $cluster 0]
}
set removed [stitch_ring $ring]
puts "cts: [llength $ring] scan flops stitched again in [llength $clusters] groups, by leaf of the tree in $scan_leaf_units, $removed scan buffers removed"

set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement
set clock_name [get_name [lindex [all_clocks] 0]]

# The taps' nets span their whole side, and three of them broke the 60 ps clock slew limit at
# the slow corner, which the tree builder's own wire repair left as they were.
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement

# clock drivers sized for their load
# The tree builder leaves each clock gate at the size that synthesis gave it, and sizes its own
# buffers for the slew it expects. The ops queue's first head gate drove its subtree's first
# buffer 51 um away, with 67 ps of slew on estimated wires, and a store entry's first buffer had
# 62 ps; the ECO stage after routing had to upsize them, which moved their subtrees by up to 13
# ps. Every driver of a clock net takes the next size of its kind until the net is within the
# tree's slew aim.
set clock_sizes {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
  return $worst
}
proc size_clock_drivers {} {
  global block clock_sizes clock_max_slew
  set resized 0
  foreach inst [$block getInsts] {
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
      continue
    }
    set out [$inst findITerm [expr {[string match ICG* $size] ? "GCLK" : "Y"}]]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set ladder {}
    foreach sizes $clock_sizes {
      if {$size in $sizes} {
        set ladder $sizes
      }
    }
    set index [lsearch -exact $ladder $size]
    if {$index < 0} {
      continue
    }
    while {[clock_net_slew [$out getNet]] > $clock_max_slew && $index < [llength $ladder] - 1} {
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]_$suffix]
      estimate_parasitics -placement
      incr resized
    }
    if {[clock_net_slew [$out getNet]] > $clock_max_slew} {
      puts [format "cts: clock driver %s at its largest size, %.1f ps of slew" [$inst getName] [clock_net_slew [$out getNet]]]
    }
  }
  return $resized
}
puts "cts: [size_clock_drivers] clock driver sizes raised for their load"

# balance of the regions
# Every region is brought to the latest region's mean by buffers in front of its tap.
set region_sinks {}
dict for {region tap} $taps {
  set sinks [tree_sinks [[$tap findITerm Y] getNet]]
  dict set region_sinks $region [lmap iterm $sinks {pin_name $iterm}]
}
# A partition whose registers come later than every region, since its pin was hung late, sets the
# time that the regions are brought to (partitions: its pins and buffers), so that its registers
# and the top's meet: the partitions' own delays only make a pin later.
proc balance_regions {when {partitions {}}} {
  global taps region_sinks trunk_buffers
  set means [dict map {region sinks} $region_sinks {sample_mean $sinks}]
  puts "cts: region means [join [lmap {region mean} $means {format {%s %.1f} $region $mean}] {, }] ps $when (slow corner)"
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach {pin buffer} $partitions {
    set arrival [partition_arrival $pin]
    puts [format "cts: %s's registers at %.1f ps (slow corner)" [pin_name $pin] $arrival]
    if {$arrival > $latest} {
      puts [format "cts: %s's registers set the regions' aim (slow corner)" [pin_name $pin]]
      set latest $arrival
    }
  }
  dict for {region tap} $taps {
    lappend trunk_buffers {*}[delay_to [$tap findITerm A] [list sample_mean [dict get $region_sinks $region]] \
      $latest clock_balance]
  }
  estimate_parasitics -placement
  set means [dict map {region sinks} $region_sinks {sample_mean $sinks}]
  puts "cts: region means [join [lmap {region mean} $means {format {%s %.1f} $region $mean}] {, }] ps balanced (slow corner)"
}
balance_regions "after the tree"

# partition clock pins on the tree
# The partitions' buffers load the tree and make the registers later, so the choice is made
# twice, the second time against the mean that the first left.
set buffers [concat {*}[lmap pin $partition_pins {list $pin NULL}]]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $clock_name SS]
  set nets [tree_nets $trunk_net]
  set placed {}
  foreach {pin buffer} $buffers {
    set slew [expr {$buffer eq "NULL" ? $clock_max_slew / 2.0 : [pin_slew $pin]}]
    set target [expr {$register_mean - [partition_latency $pin SS $slew] - $clock_hang_lead}]
    puts [format "cts: registers at %.1f ps, %s aimed at %.1f ps (slow corner)" $register_mean [pin_name $pin] $target]
    set candidates [nearest_nets $pin $nets $target 8]
    if {[lsearch -exact $candidates $trunk_net] < 0} {
      lappend candidates $trunk_net
    }
    lappend placed $pin [hang_pin $pin $buffer $candidates $target]
  }
  set buffers $placed
}

# A partition far from the tree's nets is hung over a long wire, which the wire repair buffers.
# That makes it later, so it is hung a little early, and then made later by buffers in front of
# its own. The repair also buffers other nets of the tree, so the regions are balanced again.
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement
balance_regions "after the partitions" $buffers

# balance of the gates' subtrees
# The balance of a gate region brings the mean of all its registers to the other regions', and
# in the east column that mean is the ops queue's store entries' (3,952 registers). The head's
# four gates drive smaller subtrees, one level shallower, whose registers drive the queue's
# output ports: on the routed top their means came 4 to 58 ps before the registers' mean at the
# slow corner, and port skew failed there. Every gate whose subtree holds port registers is
# brought, by buffers in front of its clock pin, to the registers' mean over those port
# registers; the balance runs twice, since the delays move the mean.
# Port registers: flops that a data input reaches or that reach an output, as the port budgets
# count them.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
      dict set found [get_full_name $inst] 1
    }
  }
  return $found
}
set port_flops [port_registers]
set gate_ports {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [tree_sinks [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $port_flops [string map {\\ ""} [[$iterm getInst] getName]]]} {
      lappend pins [pin_name $iterm]
    }
  }
  if {[llength $pins]} {
    dict set gate_ports [$inst getName] $pins
  }
}
puts "cts: [dict size $port_flops] port registers, [dict size $gate_ports] clock gates with port registers"
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $clock_name SS]
  dict for {name pins} $gate_ports {
    set gate [$block findInst $name]
    set before [sample_mean $pins]
    set added [delay_to [$gate findITerm CLK] [list sample_mean $pins] $register_mean gate_balance]
    lappend trunk_buffers {*}$added
    puts [format "cts: %s port registers at %.1f ps, %d buffers, now %.1f ps against the registers' %.1f ps (slow corner)" \
      $name $before [llength $added] [sample_mean $pins] $register_mean]
  }
}

set register_mean [mean_clock_arrival $clock_name SS]
set partition_buffers {}
foreach {pin buffer} $buffers {
  lappend partition_buffers $buffer {*}[delay_to [$buffer findITerm A] [list partition_arrival $pin] \
    $register_mean partition_delay]
}

estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_name SS]
foreach {pin buffer} $buffers {
  set arrival [clock_arrival [pin_name $pin] SS]
  set latency [partition_latency $pin SS [pin_slew $pin]]
  puts [format "cts: %s at %.1f ps, its registers at %.1f ps against the top's %.1f ps (slow corner; view arcs' midpoint %.1f ps)" \
    [pin_name $pin] $arrival [expr {$arrival + $latency}] $register_mean [partition_arc_midpoint $pin SS [pin_slew $pin]]]
}

# Any clock buffer that still stands inside a unit's region, the balance, partition and wire
# buffers made after the joins among them, joins it where it stands, since the legalizer would
# else push it out.
set held 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $region addInst $inst
        incr held
        break
      }
    }
    if {[$inst getRegion] ne "NULL"} {
      break
    }
  }
}
puts "cts: $held clock buffers join the region where they stand"

# A scan enable buffer whose loads all lie in one of the regions named in cts_join_regions
# joins that region, and the legalizer then stands it inside, next to where it stood. The repair
# leaves its buffers outside the regions and the legalizer keeps them out: 270 of the 1,614
# buffers, for the ops queue's flops, stood in the 15 um west of that region, where the channel
# between u_bank1 and u_bank3 meets the east column, and B0's repairs there did not route.
# Passes repeat until none joins, since a buffer's loads may be buffers that join in a later
# pass. Moved to their loads' centre instead, the buffers left their drivers outside the region
# with up to 247 um of wire, which the ECO stage's repair did not mend (30 pins up to 179 ps).
# The joins come after the tree is drawn: made before it, they moved the trunk buffers, which
# stand at free sites, and left the root net with 213 um of wire and no repeater (84.5 ps of
# slew at the slow corner).
if {[info exists cts_join_regions] && [llength $cts_join_regions]} {
  set scan_enable_buffers {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend scan_enable_buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set joined 0
  set again 1
  while {$again} {
    set again 0
    foreach inst $scan_enable_buffers {
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      set load_x 0
      set load_y 0
      set count 0
      set regions {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set box [$iterm getBBox]
        incr load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr load_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        lappend regions [[$iterm getInst] getRegion]
      }
      set regions [lsort -unique $regions]
      if {$count == 0 || [llength $regions] != 1 || [lindex $regions 0] eq "NULL"} {
        continue
      }
      set region [lindex $regions 0]
      if {[$region getName] ni $cts_join_regions} {
        continue
      }
      $region addInst $inst
      incr joined
      set again 1
    }
  }
  puts "cts: $joined of [llength $scan_enable_buffers] scan enable buffers join the region of their loads"
}

# The trunk's and the partitions' buffers are legalized with the rest and then kept from the
# repairs.
detailed_placement
foreach buffer [concat $trunk_buffers $partition_buffers] {
  $buffer setDoNotTouch 1
}
read_sdc $env(SDC)
estimate_parasitics -placement

# setup and hold at both corners
repair_design
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
  set_dont_use [get_lib_cells $hold_cells]
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# legality
global_connect
check_supplies $block
check_macros $block

write_db $env(LEVEL_DIR)/6_cts.odb
write_def $env(LEVEL_DIR)/6_cts.def

# clock tree
estimate_parasitics -placement
set clock_report [open $report_dir/6_cts_clock.rpt w]
foreach corner {SS FF} {
  with_output_to_variable text {report_clock_skew -corner $corner -digits 1}
  puts $clock_report "corner $corner\n$text"
  with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
  puts $clock_report $text
  set register_mean [mean_clock_arrival $clock_name $corner]
  puts $clock_report [format "mean register clock arrival %.1f ps" $register_mean]
  dict for {region sinks} $region_sinks {
    puts $clock_report [format "region %s mean %.1f ps" $region [sample_mean $sinks $corner]]
  }
  foreach {pin buffer} $buffers {
    set arrival [clock_arrival [pin_name $pin] $corner]
    set latency [partition_latency $pin $corner [pin_slew $pin]]
    puts $clock_report [format "%s %.1f ps, partition tree %.1f ps, its registers %+.1f ps from the top's" \
      [pin_name $pin] $arrival $latency [expr {$arrival + $latency - $register_mean}]]
  }
}
close $clock_report

# timing at both corners
set summary [open $report_dir/6_cts_timing.rpt w]
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_cts_paths_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $report_dir/6_cts_hold_$corner.rpt
  set line [format "%s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $summary $line
  puts "cts: $line"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_cts_electrical.rpt
report_design_area > $report_dir/6_cts_area.rpt
