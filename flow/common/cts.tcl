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

# scan enable tree
# The functional constraints hold scan_en low by case analysis, which keeps its net out of the
# electrical repair, so its scan pins saw 236 ps of slew at sign-off. It is repaired here with
# the case lifted, before the constraints are read again, because one unset_case_analysis lifts
# only one reading of them. Its buffers and nets are then kept from the later repairs.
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

# The platform prices clock wires at about 51 ohm/um, and the tree is routed on M4 to M6,
# whose M5 has 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The tree builder would balance the memories with the registers. They come off the tree here
# and are hung on it below, ahead of the registers by their hold time.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend memory_pins $pin [$pin getNet]
  $pin disconnect
}

# clock tree
# The partition clock gate stays the root of the gated tree, because the tree builder copies
# no gates and leaves the gate where placement put it.
set gates_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
set gates_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$gates_after != $gates_before} {
  error "cts: $gates_before clock gates before the tree and $gates_after after it"
}

# Port budgets count from the mean clock arrival at the registers, which is known now.
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# Early and late arrival of a rising clock edge at a pin, in ps, at one corner.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# memory clock pins on the tree
# Each memory is hung on the tree net nearest its clock pin among those that arrive
# memory_clock_hang_lead before its target (the registers' mean less memory_clock_lead) at the
# slow corner, or on the root of its tree, over a chain of buffers every memory_clock_step um
# that starts at the net's driver and ends at the pin. The delay buffers below then make each
# pin later, up to its target. Hung on the net and place whose estimate came nearest the target,
# the data macros, 175 um of wire from the partition gate, took three weak wire repeaters from
# the wire repair and came 29 ps after the registers' mean.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc source_place {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    return {}
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc memory_buffer {pin x y name} {
  global dbu memory_clock_buffer
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [pin_name $pin]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
  set buffer [[net_driver [$pin getNet]] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

set clock_name [get_name [lindex [all_clocks] 0]]
set memory_buffers {}
if {[llength $memory_pins]} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $clock_name SS]
  set hang_time [expr {$register_mean - $memory_clock_lead - $memory_clock_hang_lead}]
  puts [format "cts: registers at %.1f ps, memory clocks hung from nets before %.1f ps (slow corner)" $register_mean $hang_time]
  set step [expr {round($memory_clock_step * $dbu)}]
  foreach {pin root} $memory_pins {
    lassign [center [$pin getBBox]] pin_x pin_y
    set best {}
    foreach net [tree_nets $root] {
      set driver [net_driver $net]
      if {$net ne $root && ($driver eq "NULL" || [clock_arrival [pin_name $driver] SS] >= $hang_time)} {
        continue
      }
      set place [source_place $net]
      if {$place eq ""} {
        continue
      }
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $x $y]
      }
    }
    if {$best eq ""} {
      error "cts: no net of the tree for [pin_name $pin]"
    }
    lassign $best net distance source_x source_y
    $pin connect $net
    set chain [llength $memory_buffers]
    set front [memory_buffer $pin $pin_x $pin_y memory_clock]
    lappend memory_buffers $front
    # chain back along x from the pin's row, then along y to the driver
    for {set along [expr {$distance - $step}]} {$along >= 0} {set along [expr {$along - $step}]} {
      set run_y [expr {abs($pin_y - $source_y)}]
      if {$along <= $run_y} {
        set x $source_x
        set y [expr {$source_y + ($pin_y > $source_y ? $along : -$along)}]
      } else {
        set x [expr {$source_x + ($pin_x > $source_x ? 1 : -1) * ($along - $run_y)}]
        set y $pin_y
      }
      set front [memory_buffer [$front findITerm A] $x $y memory_clock]
      lappend memory_buffers $front
    }
    # The chain starts at the driver where its first wire, the step's remainder, would be longer
    # than memory_clock_first_wire um: the partition gate's net, with 55 to 83 um to the hint
    # macros' buffers and 39 and 59 um to the data macros' chains, read up to 61.6 ps at its
    # pins on the extracted layout, over the 60 ps limit for clock nets.
    if {$along + $step > round($memory_clock_first_wire * $dbu)} {
      set front [memory_buffer [$front findITerm A] $source_x $source_y memory_clock]
      lappend memory_buffers $front
    }
    puts [format "cts: %s hung from %s, %.1f um away, over %d buffers" [pin_name $pin] [$net getName] \
      [expr {double($distance) / $dbu}] [expr {[llength $memory_buffers] - $chain}]]
  }
}
estimate_parasitics -placement

# memory clock delay
# Buffers go in front of each memory's own buffer, each of the size whose delay best fits the lag
# that is left, until the pin is within the balance tolerance of its target at SS, and none that
# leaves it under memory_clock_fast_lead ahead of the registers at FF.
proc memory_delay {pin target} {
  global clock_delay_buffers clock_balance_tolerance dbu clock_name memory_clock_fast_lead
  set fast_mean [mean_clock_arrival $clock_name FF]
  set added {}
  while {[llength $added] < 20} {
    estimate_parasitics -placement
    set lag [expr {$target - [clock_arrival [pin_name $pin] SS]}]
    if {$lag < $clock_balance_tolerance} {
      break
    }
    set front [[net_driver [$pin getNet]] getInst]
    set input [$front findITerm A]
    lassign [$front getLocation] x y
    insert_buffer -buffer_cell [lindex $clock_delay_buffers 0] -load_pins [list [pin_name $input]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_delay
    set buffer [[net_driver [$input getNet]] getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set best {}
    foreach cell $clock_delay_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs($target - [clock_arrival [pin_name $pin] SS])}]
      if {$fast_mean - [clock_arrival [pin_name $pin] FF] < $memory_clock_fast_lead} {
        set miss [expr {$miss + 1000}]
      }
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    if {[lindex $best 1] >= $lag} {
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      $input connect $in_net
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    lappend added $buffer
  }
  return $added
}
set register_mean [mean_clock_arrival $clock_name SS]
foreach {pin root} $memory_pins {
  lappend memory_buffers {*}[memory_delay $pin [expr {$register_mean - $memory_clock_lead}]]
}

# registers later where a memory's chain is late
# A chain across the partition can take as long as the registers' own tree: the bank's data
# macros, hung 110 to 160 um from the partition gate over two buffers of 67 ps each at SS, led
# the registers by 32 to 40 ps at SS and by 8 ps at FF on the estimate (u_data1 by 9.1 ps at FF
# on sign-off's extraction), and a late pin is not made earlier by delay buffers of its own. So
# buffers go in front of the first level of the registers' tree, at the driver of its root net,
# until every memory leads by memory_clock_lead at SS and by memory_clock_fast_lead at FF, each
# of the size that leaves the least shortfall, or the least excess once none is left; the
# memories' own delays are then fitted again.
proc memory_shortfall {pins} {
  global clock_name memory_clock_lead memory_clock_fast_lead
  estimate_parasitics -placement
  set mean_ss [mean_clock_arrival $clock_name SS]
  set mean_ff [mean_clock_arrival $clock_name FF]
  set worst {}
  foreach {pin root} $pins {
    set name [pin_name $pin]
    set ss [expr {$memory_clock_lead - ($mean_ss - [clock_arrival $name SS])}]
    set ff [expr {$memory_clock_fast_lead - ($mean_ff - [clock_arrival $name FF])}]
    lappend worst [expr {max($ss, $ff)}]
  }
  return [tcl::mathfunc::max {*}$worst]
}

proc delay_registers {pins buffers} {
  global clock_delay_buffers dbu
  set roots {}
  foreach {pin root} $pins {
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
  }
  set added {}
  foreach root $roots {
    set fronts {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0} {
        lappend fronts $iterm
      }
    }
    while {[llength $fronts] && [llength $added] < 8} {
      set shortfall [memory_shortfall $pins]
      if {$shortfall <= 0} {
        break
      }
      lassign [[[net_driver $root] getInst] getLocation] x y
      insert_buffer -buffer_cell [lindex $clock_delay_buffers 0] -load_pins [lmap iterm $fronts {pin_name $iterm}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name register_delay
      set buffer [[net_driver [[lindex $fronts 0] getNet]] getInst]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      set best {}
      foreach cell $clock_delay_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set left [memory_shortfall $pins]
        # a size that leaves no shortfall ranks before any that leaves one, then the least excess
        set rank [expr {$left <= 0 ? -$left : 1000 + $left}]
        if {$best eq "" || $rank < [lindex $best 1]} {
          set best [list $cell $rank]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      lappend added $buffer
      set fronts [list [$buffer findITerm A]]
    }
  }
  return $added
}
set register_delays [delay_registers $memory_pins $memory_buffers]
lappend memory_buffers {*}$register_delays
if {[llength $register_delays]} {
  set register_mean [mean_clock_arrival $clock_name SS]
  puts [format "cts: %d buffers in front of the registers' tree, registers now at %.1f ps (slow corner)" \
    [llength $register_delays] $register_mean]
  foreach {pin root} $memory_pins {
    lappend memory_buffers {*}[memory_delay $pin [expr {$register_mean - $memory_clock_lead}]]
  }
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_name SS]
foreach {pin root} $memory_pins {
  set arrival [clock_arrival [pin_name $pin] SS]
  puts [format "cts: %s at %.1f ps, %.1f ps ahead of the registers (%.1f ps at the fast corner)" [pin_name $pin] \
    $arrival [expr {$register_mean - $arrival}] \
    [expr {[mean_clock_arrival $clock_name FF] - [clock_arrival [pin_name $pin] FF]}]]
}

# The memories' buffers are legalized with the rest and then kept from the repairs.
detailed_placement
foreach buffer $memory_buffers {
  $buffer setDoNotTouch 1
}
read_sdc $env(SDC)
estimate_parasitics -placement

# setup and hold at both corners
# The setup repair runs only where an endpoint is late, and changes the cells of failing paths
# alone: run on all cells, it sized and buffered paths that met (the bank's tree stage took 1,361
# buffers with no late endpoint).
source $env(PNR_OPTIONS)
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup {*}[setup_repair_late_options]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap {*}[setup_repair_late_options]
}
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
  puts $clock_report [format "mean register clock arrival %.1f ps" [mean_clock_arrival $clock_name $corner]]
  foreach {pin root} $memory_pins {
    puts $clock_report [format "%s %.1f ps" [pin_name $pin] [clock_arrival [pin_name $pin] $corner]]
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
