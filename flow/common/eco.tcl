source $env(FLOW_DIR)/common/corners.tcl
read_db $env(LEVEL_DIR)/7_route.odb
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
if {[file exists $env(FLOW_DIR)/$env(LEVEL)/eco_settings.tcl]} {
  source $env(FLOW_DIR)/$env(LEVEL)/eco_settings.tcl
}
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/eco_split.tcl
set block [ord::get_db_block]
set report_dir $env(LEVEL_DIR)/reports
lassign [split $signal_layers -] bottom_layer top_layer

# nets of the route's last markers
set report $report_dir/7_route_drc.rpt
if {![file exists $report]} {
  error "eco: no routing report $report"
}
set channel [open $report]
set nets {}
foreach line [split [read $channel] \n] {
  foreach name [regexp -all -inline {net:(\S+)} $line] {
    if {[string match net:* $name]} {
      continue
    }
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
}
close $channel
puts "eco: [llength $nets] nets at the route's last markers"

# Routes the given nets again: their wires are destroyed and routed anew, which cleared a marker
# that the router had left at a bank pin. Any marker that the new route leaves fails the stage.
proc route_again {nets round} {
  global block report_dir bottom_layer top_layer
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $report_dir/8_eco_drc_$round.rpt
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set channel [open $report]
  set left [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "eco: round $round, $left routing markers left"
  if {$left > 0} {
    error "eco: $left routing markers left in round $round"
  }
}

# electrical repair on extracted wires
# The clock-tree stage builds the scan enable tree on estimated wires and then keeps it from the
# repairs, to which the functional constraints make scan_en a constant, and the routing stage
# repairs the rest on global routes. On the routed top the tree's SE pins reached 181 ps of slew
# against 120 ps, on 877 pins at the slow corner. A level that sets eco_slew_margin has every
# net, the tree's with its case analysis lifted, repaired on extracted wires with that share of
# each limit kept in hand, in rounds until no pin is over its limit. Only the new and resized
# cells move, and their nets are routed again, with the markers' nets in the first round.
proc scan_enable_tree {block} {
  set tree_nets {}
  set tree_insts {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend tree_insts $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $tree_nets $tree_insts]
}

# Pins over their slew limit, each with a 1 where it is on a clock net.
proc slew_violators {} {
  global block
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lappend pins $name [expr {[$net getSigType] eq "CLOCK"}]
  }
  return $pins
}

proc slew_violations {} {
  return [expr {[llength [slew_violators]] / 2}]
}

# The repair leaves clock nets alone. Each driver of a clock net over its slew limit takes the
# next size of its own kind, where the kit has one. A size moves the clock of every register
# below the driver, which the clock-tree stage had balanced, so the mean arrival of those
# registers at the slow corner may move by eco_clock_shift ps at most, or the stage fails.
set clock_sizes {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc register_clocks_below {inst} {
  set found {}
  set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set queue [list [$out getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set next [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
        if {[$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco: no rising clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}
proc upsize_clock_drivers {} {
  global block clock_sizes eco_clock_shift
  set upsized 0
  foreach {name clock} [slew_violators] {
    if {!$clock} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
        continue
      }
      foreach ladder $clock_sizes {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
          set registers [register_clocks_below $inst]
          set before [expr {[llength $registers] ? [mean_arrival $registers] : 0.0}]
          set touch [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          replace_cell [$inst getName] [lindex $ladder [expr {$index + 1}]]_$suffix
          $inst setDoNotTouch $touch
          incr upsized
          if {[llength $registers]} {
            set shift [expr {[mean_arrival $registers] - $before}]
            puts [format "eco: %s to %s moves its %d registers' clock by %+.1f ps (slow corner)" [$inst getName] \
              [lindex $ladder [expr {$index + 1}]] [llength $registers] $shift]
            if {abs($shift) > $eco_clock_shift} {
              error [format "eco: sizing %s moves the clock of %d registers by %+.1f ps, over %.1f ps; the clock-tree stage must size it" \
                [$inst getName] [llength $registers] $shift $eco_clock_shift]
            }
          }
        }
      }
    }
  }
  return $upsized
}

# Extracts the wires, and returns the pins over their slew limit with scan_en free.
proc extract_and_count {name} {
  global env
  source $env(FLOW_DIR)/common/parasitics.tcl
  extract_layout $env(LEVEL_DIR)/$name.spef
  unset_case_analysis [get_ports scan_en]
  return [slew_violations]
}

# Hold slack at the fast corner with the functional constraints; scan_en is left free again.
proc hold_slack {} {
  global env
  read_sdc $env(SDC)
  set slack [worst_slack -min -corner FF]
  unset_case_analysis [get_ports scan_en]
  return $slack
}

# One round of repair: returns the number of new or resized cells, and adds their nets to the
# named list.
# Hold repair with the level's hold cells freed for it alone.
proc hold_repair {} {
  global hold_margin
  if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# A level that sets eco_detour_ratio routes again from scratch each data net over its slew limit
# whose routed wire is longer than eco_detour_length um and than eco_detour_ratio times the half
# perimeter of its pins: at the top, on the layout with the repaired training partition, a net of
# pins 14 um apart on the spine came out of a round's routing with 304 um of wire and 211 ps at
# its load, which the repair, judging by the pins' places, left as it was. Returns those nets.
proc detour_nets {} {
  global block eco_detour_ratio eco_detour_length
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach {name is_clock} [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$is_clock || $pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $found} {
      continue
    }
    set box [$net getTermBBox]
    set length [$wire getLength]
    if {$length > $eco_detour_length * $dbu && $length > $eco_detour_ratio * ([$box dx] + [$box dy])} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc repair_round {nets_name} {
  global block eco_slew_margin env
  upvar $nets_name nets
  set detours {}
  if {[info exists ::eco_detour_ratio]} {
    set detours [detour_nets]
    foreach name $detours {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    puts "eco: [llength $detours] nets over their slew limit with a detour, to be routed again"
  }
  lassign [scan_enable_tree $block] tree_nets tree_insts
  foreach object [concat $tree_nets $tree_insts] {
    $object setDoNotTouch 0
  }
  set before {}
  foreach inst [$block getInsts] {
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend inst_nets [[$iterm getNet] getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] $inst_nets]
  }
  global_route -start_incremental
  # A level that sets eco_split_cell gives each two-pin data net over its slew limit whose pins
  # lie more than eco_split_length um apart one repeater halfway along its wire, off the blocks:
  # at the top a buffer that the first round's repair put between the partitions was left with
  # 204 ps at its input, which the repair's later rounds did not change.
  if {[info exists ::eco_split_cell]} {
    puts "eco: [split_violating_nets $block] long two-pin nets given a repeater halfway"
  }
  repair_design -slew_margin $eco_slew_margin
  puts "eco: [upsize_clock_drivers] clock drivers upsized"
  # Hold is repaired too, on the extracted wires and with the functional constraints, since
  # the routing stage repairs it on global routes: at the top one port's path to the training
  # partition kept 3.0 ps of the 10 ps that the repair had left there at the fast corner.
  read_sdc $env(SDC)
  hold_repair
  unset_case_analysis [get_ports scan_en]

  # New and resized cells are legalized, every other cell is held where it stands.
  set moved {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set gone 0
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr gone
      foreach net_name [lindex $entry 1] {
        if {[$block findNet $net_name] ne "NULL" && $net_name ni $nets} {
          lappend nets $net_name
        }
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  # The repairs also take the wires off nets of cells that they size and then give back their
  # size, which no list above holds: a round that changed no cell left 329 nets of the top open.
  # Every signal net left without a wire is routed again.
  set listed [dict create]
  foreach name $nets {
    dict set listed $name 1
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $listed [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  lassign [scan_enable_tree $block] tree_nets tree_insts
  foreach object [concat $tree_nets $tree_insts] {
    $object setDoNotTouch 1
  }
  puts "eco: [llength $moved] cells new or resized, $gone taken out, [llength $nets] nets to route again"
  return [expr {[llength $moved] + [llength $detours]}]
}

# The markers' nets go first, since the extraction refuses a layout with shorts.
if {[llength $nets]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  route_again $nets markers
  set nets {}
}

set round 0
if {[info exists eco_slew_margin]} {
  set ::clock_tree_built 1
  read_sdc $env(SDC)
  source $env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $env(DONT_USE)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set over [extract_and_count 8_eco]
  set hold [hold_slack]
  puts [format "eco: %d pins over their slew limit on the routed wires, scan_en free (slow corner), hold %.1f ps (fast corner)" $over $hold]
  remove_fillers
  while {($over > 0 || $hold < $eco_hold_target) && $round < $eco_rounds} {
    incr round
    if {[repair_round nets] == 0} {
      if {[llength $nets]} {
        route_again $nets $round
        set nets {}
      }
      puts "eco: round $round changed no cell"
      break
    }
    route_again $nets $round
    set nets {}
    set over [extract_and_count 8_eco]
    set hold [hold_slack]
    puts [format "eco: round %d, %d pins over their slew limit, scan_en free (slow corner), hold %.1f ps (fast corner)" $round $over $hold]
  }
  # A data pin left over its limit fails the stage. Clock pins left over theirs, which no size
  # of their drivers cures, are named in the report and stand as an open item of the level.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_eco_electrical.rpt
  set data 0
  set clock 0
  foreach {name is_clock} [slew_violators] {
    incr [expr {$is_clock ? "clock" : "data"}]
  }
  puts "eco: $data data pins and $clock clock pins over their slew limit after $round rounds (slow corner)"
  if {$data > 0} {
    error "eco: $data data pins over their slew limit, listed in 8_eco_electrical.rpt"
  }
  if {$hold < $eco_hold_target} {
    error [format "eco: hold slack %.1f ps at the fast corner, under %.1f ps" $hold $eco_hold_target]
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies $block
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_eco_electrical.rpt
  read_sdc $env(SDC)
  set line [format "SS setup wns %.1f ps tns %.1f ps, FF hold wns %.1f ps" [worst_slack -max -corner SS] \
    [total_negative_slack -max -corner SS] [worst_slack -min -corner FF]]
  puts "eco: $line"
  set summary [open $report_dir/8_eco_timing.rpt w]
  puts $summary $line
  close $summary
}

write_db $env(LEVEL_DIR)/8_eco.odb
write_def $env(LEVEL_DIR)/8_eco.def
