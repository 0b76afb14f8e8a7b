set check utilization
source [file join [file dirname [info script]] read_layout.tcl]
set level [$block getName]
set targets {uoc_bank 53.0 uoc_train 56.0}
set margin 2.0
if {![dict exists $targets $level]} {
  stop "no utilization target for $level"
}
set target [dict get $targets $level]

# Cells with their taps, and macros, over the core, without fill and decap.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [cell_area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  stop "$def_file has no core area"
}

set utilization [expr {100.0 * $area / $core_area}]
set figure [format "%s: %.1f%% of %.1f um2 (target %.0f +- %.0f%%) in %s" \
  $level $utilization $core_area $target $margin $def_file]
if {abs($utilization - $target) > $margin} {
  puts "FAIL utilization $figure"
  exit 1
}
puts "PASS utilization $figure"
