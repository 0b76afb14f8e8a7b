set block [ord::get_db_block]

# outline
# The outline is the plan's, 128.52 x 64.26 um (width twice the height, a whole number of row
# pairs), which the top's floorplan and the locked goal hold. It was sized at the first
# placement of this partition for 56% placed utilization, from the synthesized cell area, a
# growth of a quarter for the scan swap and placement buffers, and 0.4% of the core for taps,
# and is held, since sized from each netlist it would move with every change of the RTL.
set width 128.52
set height 64.26
puts [format "floorplan: training outline %.2f x %.2f um" $width $height]

# The rows stop two rows short of the pin edge. The power grid leaves its M5 straps out of the
# pin band, and the rails of the two top rows, reached only at their ends, dropped 7% of VDD.
set pin_band 0.54
initialize_floorplan -site $SITE -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width [expr {$height - $pin_band}]]
source $TRACKS_TCL

# pins
# Every port stands on the north edge, which faces the bank array. Retirement records come in
# at the west end, the update lanes to the banks and their credits take the middle, and the
# drop count and scan outputs leave at the east end.
set order {
  upd_record_valid* upd_record* cfg_train_enable rst_n clk scan_en scan_in*
  upd_credit* upd_valid* upd_set* upd_way* upd_delta* perf_drop_count* scan_out*
}
set names {}
foreach pattern $order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
  }
  foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
    lappend names [lindex $entry 2]
  }
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $names] != $signal_ports} {
  error "floorplan: [expr {$signal_ports - [llength $names]}] ports have no planned place"
}

# Pins go on M5 tracks, spread evenly along the edge with 1 um kept free at each corner.
set offset 0.012
set pitch 0.048
set corner_keepout 1.0
set step [expr {($width - 2 * $corner_keepout) / [llength $names]}]
set i 0
foreach name $names {
  set x [expr {$corner_keepout + ($i + 0.5) * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - 0.2}]] -pin_size {0.024 0.4}
  incr i
}
puts "floorplan: [llength $names] pins on the north edge"
