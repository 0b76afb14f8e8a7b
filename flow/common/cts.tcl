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
# Each memory gets a buffer of its own on the way from a net of the tree to its clock pin. Every
# net that arrives early enough is tried, with the buffer at five points between the net's
# driver and the pin, and the choice that brings the pin nearest the registers' mean less the
# lead at the slow corner, within the tree's slew aim, is kept. The taps load the tree and make the registers later, so the
# choice is made twice, the second time against the mean that the first left.
set clock_name [get_name [lindex [all_clocks] 0]]
set memory_buffers {}
for {set round 0} {$round < 2 && [llength $memory_pins]} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $clock_name SS]
  set target [expr {$register_mean - $memory_clock_lead}]
  puts [format "cts: registers at %.1f ps, memory clocks aimed at %.1f ps (slow corner)" $register_mean $target]
  foreach {pin root} $memory_pins {
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer [expr {[$pin getNet] eq "NULL" ? "NULL" : [[net_driver [$pin getNet]] getInst]}]
    set best {}
    foreach net [tree_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [$driver getInst] eq $buffer || [clock_arrival [pin_name $driver] SS] >= $target} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      foreach share {0.0 0.25 0.5 0.75 1.0} {
        set x [expr {round($driver_x + $share * ($pin_x - $driver_x))}]
        set y [expr {round($driver_y + $share * ($pin_y - $driver_y))}]
        if {$buffer eq "NULL"} {
          $pin connect $net
          insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [pin_name $pin]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock
          set buffer [[net_driver [$pin getNet]] getInst]
          lappend memory_buffers $buffer
        } else {
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect $net
          $buffer setLocation $x $y
        }
        estimate_parasitics -placement
        set slew [expr {max([get_property [get_pins [pin_name [$buffer findITerm A]]] slew_max],
          [get_property [get_pins [pin_name $pin]] slew_max])}]
        set miss [expr {abs([clock_arrival [pin_name $pin] SS] - $target) + 10 * max(0.0, $slew - $clock_max_slew)}]
        if {$best eq "" || $miss < [lindex $best 3]} {
          set best [list $net $x $y $miss]
        }
      }
    }
    if {$buffer eq "NULL"} {
      error "cts: no net of the tree arrives before [format %.1f $target] ps for [pin_name $pin]"
    }
    lassign $best net x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
  }
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_name SS]
foreach {pin root} $memory_pins {
  set arrival [clock_arrival [pin_name $pin] SS]
  puts [format "cts: %s at %.1f ps, %.1f ps ahead of the registers" [pin_name $pin] $arrival \
    [expr {$register_mean - $arrival}]]
}

# The memories' buffers are legalized with the rest and then kept from the repairs.
detailed_placement
foreach buffer $memory_buffers {
  $buffer setDoNotTouch 1
}
read_sdc $env(SDC)
estimate_parasitics -placement

# setup and hold at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
