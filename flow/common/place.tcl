source $env(FLOW_DIR)/common/read_libraries.tcl
read_db $env(LEVEL_DIR)/4_scan.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(LEVEL_DIR)/reports

# global placement
global_placement -timing_driven -density $place_density -random_seed 1

# scan chains
source $env(FLOW_DIR)/common/stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# legality
global_connect
check_supplies [ord::get_db_block]
check_macros [ord::get_db_block]

write_db $env(LEVEL_DIR)/5_place.odb
write_def $env(LEVEL_DIR)/5_place.def

# Timing is read with ideal clocks, scan flops, clock gates, derates and uncertainty in.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_place_paths.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
  > $report_dir/5_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_electrical.rpt
report_design_area > $report_dir/5_place_area.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [open $report_dir/5_place_timing.rpt w]
puts $summary [format "setup wns %.1f ps" $wns]
puts $summary [format "setup tns %.1f ps" $tns]
puts $summary [format "hold wns %.1f ps" $hold]
close $summary
puts [format "place: setup wns %.1f ps, tns %.1f ps, hold %.1f ps" $wns $tns $hold]

# Unconstrained endpoints fail the stage.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set checks [open $report_dir/5_place_check_setup.rpt w]
puts $checks $setup_text
close $checks
if {[regexp -nocase {unconstrained} $setup_text]} {
  error "place: unconstrained endpoints, see $report_dir/5_place_check_setup.rpt"
}
