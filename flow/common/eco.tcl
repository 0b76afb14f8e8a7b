source $env(FLOW_DIR)/common/read_libraries.tcl
read_db $env(LEVEL_DIR)/7_route.odb
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
set block [ord::get_db_block]
set report_dir $env(LEVEL_DIR)/reports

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

# The nets' wires are destroyed and routed again, which cleared a marker that the router had
# left at a bank pin. Any marker that the new route leaves fails the stage.
set left 0
if {[llength $nets]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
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
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set channel [open $report_dir/8_eco_drc.rpt]
  set left [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $left routing markers left"
if {$left > 0} {
  error "eco: $left routing markers left"
}

write_db $env(LEVEL_DIR)/8_eco.odb
write_def $env(LEVEL_DIR)/8_eco.def
