# C0 routing: the A0 stage, with the setup repair on global routes run only where an endpoint
# is late and the hold repair limited to the ends that miss the margin.
source $env(FLOW_DIR)/common/corners.tcl
read_db $env(LEVEL_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set report_dir $env(LEVEL_DIR)/reports
set block [ord::get_db_block]
# A level may turn off the repairs' cures of wires that switching neighbours may throw
# (noise_cures 0), which no limit asks for, from this stage on; the ECO stage keeps the setting,
# which the database holds. Turned off at placement, it changed the timing-driven placement, and
# the repair after legalization inserted 5,589 buffers (716 with it on).
source $env(PNR_OPTIONS)
if {[info exists noise_cures] && !$noise_cures} {
  noise_cures_off
}

# global route
# A block's pins stand in a band 0.4 um deep along its edge, inside its obstruction, so the gcell
# that holds them is nearly all blocked, and the router counts 5 tracks across it where up to six
# pins of one row are reached. On the top, one to six such gcell edges came out one track short,
# all along the banks' spine edges, and small changes to the tree moved them between the
# warning and the error. Overflow is accepted at gcells that touch a block's edge alone, one
# track an edge at most; any other fails the stage, and detailed routing must clear them.
file delete $report_dir/7_route_congestion.rpt
global_route -congestion_report_file $report_dir/7_route_congestion.rpt -allow_congestion
puts "route: [edge_overflow $block $report_dir/7_route_congestion.rpt] gcell edges one track short at block edges after global routing"
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "route: global routes, %s setup wns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# A level that names hold_cells frees them for the hold repair alone: the kit's delay cells give
# about 1.8 times a small buffer's delay for each unit of area, and a level's share of hold
# buffers is bounded by area.
proc hold_cells_free {} {
  if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
}
proc hold_cells_barred {} {
  if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# repair on global routes
# The setup repair runs only where an endpoint is late, and changes the cells of failing paths
# alone, since on all cells it also buffers paths that meet; the hold repair mends the ends that
# miss the margin alone.
source $env(PNR_OPTIONS)
global_route -start_incremental
# A level may leave out the electrical repair here (route_repair_design 0) and leave slew to the
# ECO stage, which repairs it on the extracted wires.
if {![info exists route_repair_design] || $route_repair_design} {
  repair_design
}
if {[worst_slack -max] < 0} {
  repair_timing -setup {*}[setup_repair_late_options]
}
hold_cells_free
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
hold_cells_barred
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "route: after repair, %s setup wns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# antennas
set antenna_faults [check_antennas -report_file $report_dir/7_route_antenna_global.rpt]
if {$antenna_faults} {
  repair_antennas -ratio_margin 30
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# A level may drop the layer plan before detailed routing (long_net_layers_detailed 0), which then
# follows the global route's guides: global routing keeps to the plan as far as it can and puts
# the rest on other layers, while detailed routing held the planned nets to their layers, and at
# the C0 top it left 3,865,839 violations after its first pass, most of them shorts on M6 in the
# middle channel and the strips, where M6 is the plan's only horizontal layer.
if {[info exists long_net_layers_detailed] && !$long_net_layers_detailed} {
  set planned {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend planned [$net getName]
    }
  }
  clear_net_layers $planned
}

# detailed route
# Wires on M1 widened cell pins beside their V0 and broke V0.M1.AUX.3, so M1 is left to the
# cells and reached from M2.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antenna_faults [check_antennas -report_file $report_dir/7_route_antenna.rpt]
puts "route: $antenna_faults antenna violations after detailed routing"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block
check_macros $block

# The database is written before extraction, which drops the router's patches.
write_db $env(LEVEL_DIR)/7_route.odb
write_def $env(LEVEL_DIR)/7_route.def

# timing on extracted wires at both corners
# The extraction refuses a layout with shorts, so where the router left markers the ECO stage
# routes their nets again first, and the extraction and reports wait for it.
set channel [open $report_dir/7_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  puts "route: $markers routing markers left for the ECO stage; no extraction here"
} else {
  source $env(FLOW_DIR)/common/parasitics.tcl
  extract_layout $env(LEVEL_DIR)/7_route.spef
  set summary [open $report_dir/7_route_timing.rpt w]
  foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $report_dir/7_route_paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $report_dir/7_route_hold_$corner.rpt
    set line [format "%s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $summary $line
    puts "route: $line"
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_route_electrical.rpt
  report_clock_skew -digits 1 > $report_dir/7_route_clock.rpt
  report_design_area > $report_dir/7_route_area.rpt
}
