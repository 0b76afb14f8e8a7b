set check hold_buffers
source [file join [file dirname [info script]] read_layout.tcl]
set level [$block getName]
set limit [expr {$level eq "uoc_bank" ? 10.0 : 8.0}]

# The hold repair names each buffer that it inserts hold followed by a number, and no other
# step of the flow uses that name. Cell area leaves out taps, fill, decap and blocks.
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_cell $master]} {
    continue
  }
  set area [expr {$area + [cell_area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [cell_area $master]}]
    incr hold_count
  }
}
if {$area == 0} {
  stop "$def_file holds no logic cell"
}

set share [expr {100.0 * $hold_area / $area}]
set figure [format "%s: %d hold buffers, %.1f of %.1f um2, %.2f%% (limit under %.0f%%) in %s" \
  $level $hold_count $hold_area $area $share $limit $def_file]
if {$share >= $limit} {
  puts "FAIL hold_buffers $figure"
  exit 1
}
puts "PASS hold_buffers $figure"
