set corner $env(VIEW_CORNER)
foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $env(VIEW_DB)

# The view's constraints leave out the input drivers, which would count into every arc. A
# routed layout has its tree, so the clocks are propagated and its wires are extracted.
set routed $env(VIEW_ROUTED)
set view_dir $env(VIEW_DIR)
file mkdir $view_dir
set ::clock_tree_built $routed
read_sdc $env(VIEW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  source $env(FLOW_DIR)/common/parasitics.tcl
  extract_layout $env(VIEW_DIR)/$env(TOP)_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $env(TOP)_$corner $view_dir/$env(TOP)_$corner.lib
if {$env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$env(TOP).lef
}

# Mean clock arrival at the level's flops behind its clock pin, for the top's tree, which
# balances a partition's registers against its own. The views' clock tree arcs give only the
# earliest and the latest sink, whose midpoint lay 95 ps before the bank's mean. The clock pin
# is driven with a 20 ps edge, about what the top's tree gives it.
set_input_transition 20 [get_ports clk]
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  lappend flops [$inst getName]/CLK
}
if {[llength $flops] == 0} {
  error "views: no flops to take the clock latency from"
}
set total 0.0
set count 0
for {set i 0} {$i < [llength $flops]} {incr i [expr {max(1, [llength $flops] / 400)}]} {
  with_output_to_variable text {report_arrival -digits 3 [lindex $flops $i]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising clock arrival at [lindex $flops $i]"
  }
  set total [expr {$total + ($early + $late) / 2.0}]
  incr count
}
set latency_file [open $view_dir/$env(TOP)_$corner.latency w]
puts $latency_file [format "# mean clock arrival at %d of %d flops from the clock pin, ps, %s corner, %s" \
  $count [llength $flops] $corner [expr {$routed ? "routed tree" : "ideal clocks"}]]
puts $latency_file [format "%.1f" [expr {$total / $count}]]
close $latency_file
puts [format "views: mean register latency %.1f ps at %s" [expr {$total / $count}] $corner]
