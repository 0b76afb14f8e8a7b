source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/$env(LEVEL)/eco_b0_settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
# The router's own options for nets that it must not move; the file's procs return an empty
# list for a router that has none.
source $env(PNR_OPTIONS)
set b0_dir $env(B0_DIR)
set report_dir $b0_dir/reports
file mkdir $report_dir

# corners
# Sign-off times every corner, so a pin over its limit at the typical one counts too.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set libs [string map [list _SS_ _${corner}_] $env(STD_LIBS)]
  set partition_libs [string map [list _SS.lib _$corner.lib] $env(PARTITION_LIBS)]
  foreach lib [concat $libs $env(MACRO_LIBS) $partition_libs] {
    read_liberty -corner $corner $lib
  }
}

read_db $env(LEVEL_DIR)/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $env(B0_SDC)
set mode_sdcs [list func $env(B0_SDC) shift $env(B0_SHIFT_SDC)]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# A0 layout
# An instance is every component but fill, which is taken out here and put in again at the end.
proc fill_cell {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc layout_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    if {[fill_cell [$inst getMaster]]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [layout_places]
remove_fillers

# clock network
# The trees are frozen: their nets, their buffers and gates, and the registers and macros that
# they clock are kept from every repair, and the router gets no clock net to route again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {$port ni $clock_ports} {
      lappend clock_ports $port
    }
  }
}
if {![llength $clock_ports]} {
  error "eco_b0: the constraints name no clock port"
}
set clock_nets {}
set clock_cells {}
set clock_sinks {}
set queue {}
foreach port $clock_ports {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend clock_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      lappend clock_sinks $inst
    }
  }
}
foreach net [dict values $clock_nets] {
  $net setDoNotTouch 1
}
foreach inst [concat $clock_cells $clock_sinks] {
  $inst setDoNotTouch 1
}
puts "eco_b0: clock network of [dict size $clock_nets] nets, [llength $clock_cells] buffers and gates,\
  [llength $clock_sinks] sinks, all kept"

# The router may push a clock wire aside to make room, so each clock net's wiring, every entry
# of it, is recorded and compared after every route.
proc clock_wiring {} {
  global clock_nets
  set wiring {}
  dict for {name net} $clock_nets {
    set wire [$net getWire]
    set entries {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set wiring $name $entries
  }
  return $wiring
}
set start_clock_wiring [clock_wiring]

# The router may still move a sound clock wire aside to make way for a new one (on the top it
# moved one segment of the south clock trunk two tracks). Such a move is allowed only where the
# moved net's own delay, from its driver's output to each load pin, on extracted wires, stays
# within eco_b0_clock_shift ps of A0's, so that the tree's timing is A0's. The loads' arrival
# itself also moves with the delays upstream of the net: on the B0 top with the ops queue's scan
# enable buffers in its region, the router lengthened a partition clock net's wire by 11 nm,
# its load's arrival moved 0.92 ps and the net's own delay under 0.01 ps. Sign-off's timing
# judges the arrivals.
proc clock_load_arrivals {names} {
  global clock_nets
  set arrivals {}
  foreach name $names {
    set net [dict get $clock_nets $name]
    set start 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $pin_name]
        if {$pin eq ""} {
          error "eco_b0: no clock driver pin $pin_name"
        }
        set start [sta::pin_property $pin arrival_max_rise]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $pin_name]
      if {$pin eq ""} {
        error "eco_b0: no clock pin $pin_name"
      }
      dict set arrivals $pin_name [expr {[sta::pin_property $pin arrival_max_rise] - $start}]
    }
  }
  return $arrivals
}

# scan enable tree
# Both modes hold scan_en by case analysis, which hides its tree from the electrical repair, so
# the case is lifted for the slew counts and repairs. The tree stays dont_touch, as the
# clock-tree stage left it, except in the slew rounds.
proc scan_enable_tree {} {
  global block
  set tree_nets {}
  set tree_insts {}
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    return [list {} {}]
  }
  set queue [list [$port getNet]]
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

proc scan_enable_touch {value} {
  lassign [scan_enable_tree] tree_nets tree_insts
  foreach object [concat $tree_nets $tree_insts] {
    $object setDoNotTouch $value
  }
}

# Reads the constraints of a mode, with scan_en free where asked. Hold and setup are judged and
# repaired in each mode as sign-off reads it, since the case analysis picks the scan flops'
# conditional arcs: on an earlier A0 bank, scan_en free read the fast-corner hold at 1.8 ps and
# the functional mode at 1.2 ps.
#
# The data transition limit is judged eco_b0_slew_aim_margin percent under the constraints'
# own, a share that a level keeps in hand. It was set while this stage judged on the router's
# own extraction, which read lighter wires than sign-off's: the top's first B0 layout read 4 pins
# at up to 93.3 ps at sign-off that this stage had under 90 ps. The stage now extracts as
# sign-off does (flow/common/parasitics.tcl).
proc constraints {mode free} {
  global block mode_sdcs eco_b0_slew_aim_margin
  set sdc [dict get $mode_sdcs $mode]
  read_sdc $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $text -> limit]} {
    error "eco_b0: $sdc sets no data transition limit on the design"
  }
  set_max_transition [expr {$limit * (1.0 - $eco_b0_slew_aim_margin / 100.0)}] [current_design]
  if {$free && [$block findBTerm scan_en] ne "NULL"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# classes of a pin for the slew counts
# A level's own classes come first, by patterns on the names of the net and of the instances
# and pins on it. Otherwise the pin takes its unit: the module prefix of a cell on the net, the
# macro or partition, or the register group (name up to its index), the driver first.
proc instance_unit {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^([^./]+)[./]} $name -> prefix]} {
    return $prefix
  }
  if {[$master isBlock]} {
    return $name
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    regsub {[\[$].*$} [string map {\\ {}} $name] {} base
    return $base
  }
  return ""
}

proc pin_net {name} {
  global block
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  return NULL
}

proc net_class {net} {
  global eco_b0_net_classes scan_enable_nets
  if {$net eq "NULL"} {
    return unresolved
  }
  set name [$net getName]
  if {[dict exists $scan_enable_nets $name]} {
    return scan_en
  }
  set insts {}
  set names [list $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set insts [linsert $insts 0 $inst]
    } else {
      lappend insts $inst
    }
    lappend names [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
  foreach {class patterns} $eco_b0_net_classes {
    foreach pattern $patterns {
      foreach object $names {
        if {[string match $pattern [string map {\\ {}} $object]]} {
          return $class
        }
      }
    }
  }
  foreach inst $insts {
    set unit [instance_unit $inst]
    if {$unit ne ""} {
      return $unit
    }
  }
  if {[llength [$net getBTerms]]} {
    return ports
  }
  return logic
}

# Pins over their slew limit at one corner: name, slew and whether the pin is on a clock net.
proc slew_pins {corner} {
  global clock_nets
  with_output_to_variable text {report_check_types -max_slew -violators -corner $corner}
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    set net [pin_net $name]
    set clock [expr {$net ne "NULL" && [dict exists $clock_nets [$net getName]]}]
    lappend pins $name $slew $clock
  }
  return $pins
}

# Hold buffers go by the name that the hold repair gives them, as in the level's own check.
proc hold_buffer_share {} {
  global block
  set area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr count
    }
  }
  return [list $count [expr {100.0 * $hold_area / $area}]]
}

proc endpoints_under {delay corner slack} {
  return [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $slack \
    -group_path_count 1000000 -endpoint_path_count 1]]
}

# Changes against the A0 layout, counted as the layout check counts them.
proc layout_changes {} {
  global start_places
  set now [layout_places]
  set added 0
  set resized 0
  set moved 0
  dict for {name place} $now {
    if {![dict exists $start_places $name]} {
      incr added
      continue
    }
    set start [dict get $start_places $name]
    if {[lindex $start 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $start 1 end] ne [lrange $place 1 end]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $start_places] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  set total [dict size $start_places]
  return [list $added $resized $moved $removed $total [expr {100.0 * $moved / $total}]]
}

# Counts of every class on the present wires: slew by corner and by net class with scan_en
# free, hold by mode and corner, setup at the slow corner, the hold-buffer share and the
# changes against A0.
proc census {} {
  global corners eco_b0_hold_target start_clock_wiring start_clock_arrivals scan_enable_nets
  lassign [scan_enable_tree] tree_nets
  set scan_enable_nets {}
  foreach net $tree_nets {
    dict set scan_enable_nets [$net getName] 1
  }
  set counts {}
  constraints func 1
  foreach corner $corners {
    set data 0
    set clock 0
    set worst 0.0
    set classes {}
    foreach {name slew is_clock} [slew_pins $corner] {
      if {$is_clock} {
        incr clock
        continue
      }
      incr data
      set worst [expr {max($worst, $slew)}]
      dict incr classes [net_class [pin_net $name]]
    }
    dict set counts slew $corner [list $data $clock $worst $classes]
  }
  foreach mode {shift func} {
    constraints $mode 0
    foreach corner $corners {
      dict set counts hold $mode $corner [list [worst_slack -min -corner $corner] \
        [endpoints_under min $corner $eco_b0_hold_target]]
    }
  }
  dict set counts setup [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [endpoints_under max SS 0]]
  dict set counts hold_buffers [hold_buffer_share]
  dict set counts changes [layout_changes]
  set wiring [clock_wiring]
  set changed {}
  dict for {name signature} $start_clock_wiring {
    if {[dict get $wiring $name] ne $signature} {
      lappend changed $name
    }
  }
  set shift 0.0
  dict for {pin arrival} [clock_load_arrivals $changed] {
    set pin_shift [expr {abs($arrival - [dict get $start_clock_arrivals $pin])}]
    set shift [expr {max($shift, $pin_shift)}]
  }
  foreach name $changed {
    puts "eco_b0: clock net $name has other wiring than in A0"
  }
  dict set counts clock_wiring [list [llength $changed] $shift]
  return $counts
}

proc census_lines {counts} {
  global corners eco_b0_hold_target eco_b0_hold_share
  set lines {}
  foreach corner $corners {
    lassign [dict get $counts slew $corner] data clock worst classes
    lappend lines [format "slew %s: %d data pins over their limit (worst %.1f ps), %d clock pins over theirs" \
      $corner $data $worst $clock]
    if {$data} {
      set sorted [lsort -stride 2 -index 1 -integer -decreasing $classes]
      lappend lines "slew $corner by class: [join [lmap {class count} $sorted {set _ "$class $count"}] {, }]"
    }
  }
  foreach mode {func shift} {
    foreach corner $corners {
      lassign [dict get $counts hold $mode $corner] worst under
      lappend lines [format "hold %s %s: wns %.1f ps, %d endpoints under %.1f ps" $mode $corner $worst $under \
        $eco_b0_hold_target]
    }
  }
  lassign [dict get $counts setup] worst tns under
  lappend lines [format "setup func SS: wns %.1f ps, tns %.1f ps, %d endpoints under 0" $worst $tns $under]
  lassign [dict get $counts hold_buffers] count share
  lappend lines [format "hold buffers: %d, %.2f%% of cell area (limit under %.0f%%)" $count $share $eco_b0_hold_share]
  lassign [dict get $counts changes] added resized moved removed total share
  lappend lines [format "changes against A0: %d added, %d resized, %d moved (%.2f%% of %d instances), %d removed" \
    $added $resized $moved $share $total $removed]
  lassign [dict get $counts clock_wiring] changed shift
  lappend lines [format "clock nets with other wiring than in A0: %d, their own delay to a load pin moved at most %.2f ps" \
    $changed $shift]
  return $lines
}

proc data_over {counts} {
  global corners
  set over 0
  foreach corner $corners {
    incr over [lindex [dict get $counts slew $corner] 0]
  }
  return $over
}

proc hold_under {counts} {
  global corners
  set under 0
  foreach mode {func shift} {
    foreach corner $corners {
      incr under [lindex [dict get $counts hold $mode $corner] 1]
    }
  }
  return $under
}

proc class_open {class counts} {
  switch $class {
    slew {return [expr {[data_over $counts] > 0}]}
    hold {return [expr {[hold_under $counts] > 0}]}
    setup {return [expr {[lindex [dict get $counts setup] 2] > 0}]}
  }
}

# A failed stage keeps its database for a look at what is left.
proc fail {message} {
  global b0_dir
  write_db $b0_dir/8_eco_failed.odb
  error "eco_b0: $message"
}

# extraction
source $env(FLOW_DIR)/common/parasitics.tcl
proc extract {} {
  global b0_dir
  extract_layout $b0_dir/8_eco.spef
}

# Routes the given nets again: their wires are destroyed and routed anew. The signal nets at
# any marker that the router leaves are routed again from scratch, up to eco_b0_route_tries
# times in all, as A0's ECO stage does with the router's last markers. Clock nets are never
# among them, and a marker left after the last try fails the stage.
proc route_again {nets name} {
  global block report_dir bottom_layer top_layer clock_nets eco_b0_route_tries
  for {set try 1} {$try <= $eco_b0_route_tries} {incr try} {
    if {$try > 1} {
      global_route -start_incremental
    }
    foreach net_name $nets {
      if {[dict exists $clock_nets $net_name]} {
        error "eco_b0: clock net $net_name among the nets to route again"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco_b0: no net $net_name"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set report $report_dir/8_eco_drc_$name.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1 {*}[route_options_frozen [dict keys $clock_nets]]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set left [regexp -all -line {^violation type} $text]
    puts "eco_b0: $name, try $try, [llength $nets] nets routed again, $left routing markers left"
    if {$left == 0} {
      return
    }
    set nets {}
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
      if {$net_name ni {VDD VSS} && ![dict exists $clock_nets $net_name] && $net_name ni $nets} {
        lappend nets $net_name
      }
    }
    if {![llength $nets]} {
      break
    }
  }
  fail "$left routing markers left in $name"
}

# A new cell joins the region that holds most of its loads, since the legalizer keeps every
# other cell out of a region. At the top the ops queue's scan_en buffers stood outside its
# region's edges with 50 um wires into it, and without this their new buffers were put there
# too, with 157 ps of slew after the first round and 145 routing markers after the second.
proc join_regions {insts} {
  global repeaters
  foreach inst $insts {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [dict exists $repeaters [$inst getName]]} {
      continue
    }
    set counts {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        incr loads
        set region [[$load getInst] getRegion]
        if {$region ne "NULL"} {
          dict incr counts [$region getName]
        }
      }
    }
    dict for {name count} $counts {
      if {2 * $count > $loads} {
        [[ord::get_db_block] findRegion $name] addInst $inst
        break
      }
    }
  }
}

# Repeaters on nets of a few loads that stay over their slew limit on the extracted wires. The
# electrical repair plans on global routes and left such nets at the top's north edge and hub
# (a BUFx8 driving 100 um to one buffer read 100.1 ps at SS after eight rounds, and after
# repeaters on one-load nets, nets of two loads stayed at up to 94 ps), so each gets one buffer
# halfway between its driver and the centre of its loads, which drives all the loads, before
# the repair of the round. Nets of more than eco_b0_repeater_loads loads are left to the
# repair. Returns the number of buffers put in.
set repeaters {}
set left_nets {}
proc split_long_nets {} {
  global block corners clock_nets eco_b0_repeater eco_b0_repeater_loads repeaters
  set nets {}
  foreach corner $corners {
    foreach {name slew is_clock} [slew_pins $corner] {
      set net [pin_net $name]
      if {$is_clock || $net eq "NULL" || [$net getName] in $nets} {
        continue
      }
      lappend nets [$net getName]
    }
  }
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0 || [llength $loads] > $eco_b0_repeater_loads
        || [llength [$net getBTerms]]} {
      puts "eco_b0: net $net_name over its slew limit has [llength $loads] loads, left to the repair"
      continue
    }
    lassign [[lindex $driver 0] getAvgXY] found x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    # A level that sets eco_b0_repeater_reach leaves nets whose loads lie closer to the driver
    # than that many um to the repair, which sizes their drivers: at the top's east column a
    # second round put repeaters 9 to 12 um from small drivers of the scan enable tree, and
    # detailed routing there stopped with 1,961 markers.
    set reach [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0 / $dbu}]
    if {[info exists ::eco_b0_repeater_reach] && 2.0 * $reach < $::eco_b0_repeater_reach} {
      # A level that sets eco_b0_near_driver has a buffer of less drive that drives such a net
      # take that cell once a round's repair has left the net over its limit, since the repair
      # judges on global routes: at the top a BUFx2 driving 57 um to two loads read 92 ps on the
      # extracted wires after eight rounds, each of which put one more buffer at its far load.
      # Sized in the first round, 15 such drivers moved five clock wires by up to 1.18 ps.
      set inst [[lindex $driver 0] getInst]
      set master [[$inst getMaster] getName]
      set again [dict exists $::left_nets $net_name]
      dict set ::left_nets $net_name 1
      if {[info exists ::eco_b0_near_driver] && $again && ![$inst isDoNotTouch]
          && [regexp {^BUFx(\d+)} $master -> drive] && [regexp {^BUFx(\d+)} $::eco_b0_near_driver -> aim]
          && $drive < $aim} {
        $inst swapMaster [[ord::get_db] findMaster $::eco_b0_near_driver]
        puts [format "eco_b0: net %s over its slew limit has its loads %.1f um from its driver, %s sized from %s to %s" \
          $net_name [expr {2.0 * $reach}] [$inst getName] $master $::eco_b0_near_driver]
        continue
      }
      puts [format "eco_b0: net %s over its slew limit has its loads %.1f um from its driver, left to the repair" \
        $net_name [expr {2.0 * $reach}]]
      continue
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set pins {}
    set kept {}
    foreach load $loads {
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      # A clock sink is kept from the repairs, and the repeater leaves it where and as it is.
      lappend kept [$load getInst] [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
    }
    set repeater [insert_buffer -buffer_cell $eco_b0_repeater -load_pins $pins -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net]
    foreach {inst value} $kept {
      $inst setDoNotTouch $value
    }
    # The repeater joins the region in which it stands, and no other: the legalizer keeps a
    # cell outside a region that it has not joined, and had put two of them 44 um east of their
    # places, on the far side of the region that their nets cross, with 116 ps at their inputs.
    set inst [$block findInst [get_full_name $repeater]]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
          $region addInst $inst
          break
        }
      }
      if {[$inst getRegion] ne "NULL"} {
        break
      }
    }
    dict set repeaters [$inst getName] 1
    puts [format "eco_b0: repeater on %s (%d loads) at (%.1f, %.1f), %.1f um from its driver" $net_name \
      [llength $loads] $x $y [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0 / $dbu}]]
    incr count
  }
  return $count
}

# One round of repair of one class. New and resized cells are legalized with every other cell
# LOCKED, and the nets of new, resized and removed cells are routed again. Returns the number
# of new or resized cells.
proc repair_round {class name} {
  global block eco_b0_slew_margin eco_b0_hold_margin eco_b0_setup_margin hold_cells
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
  switch $class {
    slew {
      constraints func 1
      scan_enable_touch 0
      split_long_nets
      repair_design -slew_margin $eco_b0_slew_margin
      scan_enable_touch 1
    }
    hold {
      # The delay cells are freed for the hold repair alone. The scan paths are repaired in
      # the functional mode with scan_en free, not in the shift mode, whose 10 ns period let
      # the repair spend functional setup slack: on the training partition a trial with a hold
      # target of 8 ps left setup at -33.7 ps.
      unset_dont_use [get_lib_cells $hold_cells]
      foreach free {0 1} {
        constraints func $free
        repair_timing -hold -hold_margin $eco_b0_hold_margin -skip_cell_moves
      }
      set_dont_use [get_lib_cells $hold_cells]
    }
    setup {
      # No cone of logic is rebuilt, so the netlist keeps to sizes, buffers and swaps.
      constraints func 0
      repair_timing -setup -setup_margin $eco_b0_setup_margin -skip_remap -skip_cell_moves
    }
  }

  set changed {}
  set added {}
  set held {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
      lappend changed $inst
      lappend added $inst
    } elseif {[lindex [dict get $before $inst_name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set nets {}
  set gone 0
  dict for {inst_name entry} $before {
    if {[$block findInst $inst_name] eq "NULL"} {
      incr gone
      foreach net_name [lindex $entry 1] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net_name ni $nets} {
          lappend nets $net_name
        }
      }
    }
  }
  join_regions $added
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  puts "eco_b0: $name, [llength $changed] cells new or resized, $gone taken out"
  if {[llength $changed] || $gone} {
    route_again $nets $name
  } else {
    global_route -end_incremental
  }
  return [expr {[llength $changed] + $gone}]
}

proc write_round_report {name class round before after changed} {
  global report_dir
  set channel [open $report_dir/8_eco_$name.rpt w]
  puts $channel "class $class, round $round, $changed cells new, resized or taken out"
  puts $channel "\nbefore"
  foreach line [census_lines $before] {
    puts $channel "  $line"
  }
  puts $channel "\nafter"
  foreach line [census_lines $after] {
    puts $channel "  $line"
  }
  close $channel
}

# first count on the extracted A0 wires
extract
set start_clock_arrivals [clock_load_arrivals [dict keys $clock_nets]]
set counts [census]
set summary [open $report_dir/8_eco_summary.rpt w]
puts $summary "A0 layout, B0 constraints"
foreach line [census_lines $counts] {
  puts $summary "  $line"
  puts "eco_b0: A0 $line"
}

# repair by class
# Each class is repaired in rounds, each judged on extracted wires, until it has nothing left
# or a round changes no cell. Later classes can undo earlier ones (a delay cell on a long
# wire), so the classes are taken in turn again while any is open.
set step 0
for {set pass 1} {$pass <= $eco_b0_passes} {incr pass} {
  foreach class {slew hold setup} {
    for {set round 1} {$round <= $eco_b0_rounds && [class_open $class $counts]} {incr round} {
      incr step
      set name [format "%02d_%s" $step $class]
      set changed [repair_round $class $name]
      extract
      set after [census]
      write_round_report $name $class $round $counts $after $changed
      puts $summary "\n$name: pass $pass, round $round, $changed cells new, resized or taken out"
      foreach line [census_lines $after] {
        puts $summary "  $line"
        puts "eco_b0: $name $line"
      }
      set counts $after
      if {$changed == 0} {
        break
      }
    }
  }
  if {![class_open slew $counts] && ![class_open hold $counts] && ![class_open setup $counts]} {
    break
  }
}
close $summary

# judgement
# Clock pins over their limit are reported and left to sign-off, since the trees are frozen.
constraints func 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_eco_electrical.rpt
set faults {}
if {[data_over $counts]} {
  lappend faults "[data_over $counts] data pins over their slew limit"
}
foreach mode {func shift} {
  foreach corner $corners {
    set worst [lindex [dict get $counts hold $mode $corner] 0]
    if {$worst < $eco_b0_hold_target} {
      lappend faults [format "hold slack %.1f ps in %s at %s, under %.1f ps" $worst $mode $corner $eco_b0_hold_target]
    }
  }
}
if {[lindex [dict get $counts setup] 0] < 0} {
  lappend faults [format "setup slack %.1f ps in func at SS" [lindex [dict get $counts setup] 0]]
}
if {[lindex [dict get $counts hold_buffers] 1] >= $eco_b0_hold_share} {
  lappend faults [format "hold buffers take %.2f%% of the cell area" [lindex [dict get $counts hold_buffers] 1]]
}
if {[lindex [dict get $counts changes] 5] > $eco_b0_move_limit} {
  lappend faults [format "%.2f%% of the instances moved" [lindex [dict get $counts changes] 5]]
}
lassign [dict get $counts clock_wiring] changed shift
if {$shift > $eco_b0_clock_shift} {
  lappend faults [format "%d clock nets with other wiring move their own delay to a load by %.2f ps" $changed $shift]
}
if {[llength $faults]} {
  fail [join $faults {, }]
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# timing of each mode as sign-off reads it, scan_en held by its case analysis
set timing [open $report_dir/8_eco_timing.rpt w]
foreach mode {func shift} {
  constraints $mode 0
  set clocks [lmap clock [all_clocks] {get_full_name $clock}]
  if {[llength $clocks] != 1} {
    error "eco_b0: $mode mode has the clocks $clocks"
  }
  foreach corner $corners {
    set line [format "%s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $mode $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $timing $line
    puts "eco_b0: $line"
  }
}
close $timing

write_db $b0_dir/8_eco.odb
write_def $b0_dir/8_eco.def
