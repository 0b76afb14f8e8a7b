# The top and every partition copy are timed as one netlist, with each level's parasitics read
# at its own instance. One session is one mode at one corner.
set check flat_timing
proc stop {message} {
  puts "FAIL $::check $message"
  exit 1
}
foreach name {CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_LIBS CHECK_NETLISTS CHECK_SPEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) [list $::env(CHECK_SDC)]] {
  if {![file readable $path]} {
    stop "$label: cannot read $path"
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
if {![link_design uoc_top -no_black_boxes]} {
  stop "$label: a cell of the netlists is in no library"
}

# Each entry is an instance, or top, and its SPEF.
foreach {instance spef} $::env(CHECK_SPEFS) {
  if {![file readable $spef]} {
    stop "$label: cannot read $spef"
  }
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
# Netlists with their clock trees are timed with propagated clocks, which the constraints set
# once the tree is built.
set ::clock_tree_built [expr {[llength [get_cells -hierarchical -quiet clkbuf_*]] > 0}]
read_sdc $::env(CHECK_SDC)

# The memories have only a typical view, as in the partitions' own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(CHECK_REPORT)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(CHECK_REPORT)_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop "$label: no constrained path"
  }
}
set cells [llength [get_cells -hierarchical *]]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set figure [format "%s: setup %.1f ps, hold %.1f ps over %d cells, %s clocks" $label $setup $hold $cells $clocks]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat_timing $figure"
  exit 1
}
puts "PASS flat_timing $figure"
