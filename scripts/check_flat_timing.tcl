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
# mean clock arrival at each level's flops, a sample of up to 200 a level
proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    with_output_to_variable text {report_arrival -digits 3 [lindex $pins $i]}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : "none"}]
}
set levels [dict create top {}]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(u_[a-z]+[0-9]*)/} $name -> level
  dict lappend levels $level $name
}
set latencies {}
dict for {level pins} $levels {
  set mean [mean_arrival $pins]
  if {$mean eq "none"} {
    stop "$label: no clock arrival at the flops of $level"
  }
  lappend latencies [format "%s %.1f" $level $mean]
}
puts "flat_timing $label: mean flop clock arrival [join $latencies {, }] ps"

set cells [llength [get_cells -hierarchical *]]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set figure [format "%s: setup %.1f ps, hold %.1f ps over %d cells, %s clocks" $label $setup $hold $cells $clocks]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat_timing $figure"
  exit 1
}
puts "PASS flat_timing $figure"
