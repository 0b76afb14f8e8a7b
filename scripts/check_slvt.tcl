set check slvt
source [file join [file dirname [info script]] read_layout.tcl]
set level [$block getName]
set limit 35.0

# Every logic cell counts, and an SLVT cell is one whose master ends in _SL.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_cell $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  stop "$def_file holds no logic cell"
}

set share [expr {100.0 * $slvt / $cells}]
set figure [format "%s: %d of %d cells SLVT, %.1f%% (limit %.0f%%) in %s" \
  $level $slvt $cells $share $limit $def_file]
if {$share > $limit} {
  puts "FAIL slvt $figure"
  exit 1
}
puts "PASS slvt $figure"
