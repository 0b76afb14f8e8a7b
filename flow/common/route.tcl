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
# alone: run on all cells, it sized and buffered paths that met (419 buffers in the training at
# +11.0 ps on global routes, which took its utilization out of its band).
source $env(PNR_OPTIONS)
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup {*}[setup_repair_late_options]
}
hold_cells_free
repair_timing -hold -hold_margin $hold_margin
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
