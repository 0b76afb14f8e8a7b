set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The utilization target holds for the placed layout. The scan swap takes larger flops and
# placement adds buffers, which grew the training partition's cells by a quarter at its first
# placement, so the bank's cells are sized for the same growth. The taps that the next step
# adds take about 0.4% of the core.
set utilization 0.53
set growth 1.25
set tap_share 0.004
set core_area [expr {($CELL_AREA_UM2 * $growth + $MACRO_AREA_UM2) / ($utilization - $tap_share)}]

# The side is a whole number of 2.16 um steps (8 rows), so that rows and the M4 pin tracks
# repeat exactly when the top mirrors the bank.
set grid 2.16
set side [expr {round(sqrt($core_area) / $grid) * $grid}]

# The tallest macro column (84 + 46.8 um and the gap between its macros) needs its halo and a
# few rows above it. The gap is a whole number of 48 nm M4 tracks, which keeps the upper
# macro's pins on them.
set stack_gap 0.96
set tallest_column [expr {84.0 + 46.8 + $stack_gap}]
set least_side [expr {ceil(($tallest_column + $macro_row_halo + 2.0) / $grid) * $grid}]
if {$side < $least_side} {
  puts [format "floorplan: outline raised from %.2f to %.2f um to hold the macro columns" $side $least_side]
  set side $least_side
}
puts [format "floorplan: bank outline %.2f x %.2f um" $side $side]

initialize_floorplan -site $SITE -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side]
source $TRACKS_TCL

# macros by name
proc find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macro band
# Three columns stand flush with the west and south core edges. Column A (u_data0 over
# u_hint_lo) is mirrored so that its pins face column B (u_data1 over u_hint_hi) across a
# logic channel. Column C (u_data2 over u_tag) stands back to back with B and is mirrored, so
# u_tag faces the main logic region where the tag compare sits. The channel keeps rows of 16 um
# between the row halos, because shorter rows beside a macro get no taps.
set channel [expr {16.0 + 2 * $macro_row_halo}]

set data_width [lindex [macro_size [find_macro $block u_data0]] 0]
set hint_lo_height [lindex [macro_size [find_macro $block u_hint_lo]] 1]
set hint_hi_size [macro_size [find_macro $block u_hint_hi]]
set tag_size [macro_size [find_macro $block u_tag]]

set column_a 0.0
set column_b [expr {$column_a + $data_width + $channel}]
set column_c [expr {$column_b + $data_width}]

# u_hint_hi is half as wide as the data macros, so it sits against column C and the channel
# widens in front of its pins instead of leaving a closed pocket behind it. A data macro's
# lowest pin lies 48 nm above its edge, so a macro stacked flush on another left the router
# two M4 spacing faults at its first pin. Stacked macros stand 0.96 um apart.
set placements [list \
  u_hint_lo [list $column_a 0.0 MY] \
  u_data0 [list $column_a [expr {$hint_lo_height + $stack_gap}] MY] \
  u_hint_hi [list [expr {$column_c - [lindex $hint_hi_size 0]}] 0.0 R0] \
  u_data1 [list $column_b [expr {[lindex $hint_hi_size 1] + $stack_gap}] R0] \
  u_tag [list $column_c 0.0 MY] \
  u_data2 [list $column_c [expr {[lindex $tag_size 1] + $stack_gap}] MY]]

foreach {name place} $placements {
  lassign $place x y orientation
  set inst [find_macro $block $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-outs
# Every macro gets the row halo as a hard blockage on all sides, clipped to the core. Sides
# that touch another macro or the core edge lose nothing by it.
foreach {name place} $placements {
  set inst [find_macro $block $name]
  set box [$inst getBBox]
  set halo $macro_row_halo
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
  set x1 [expr {max(0.0, double([$box xMin]) / $dbu - $halo)}]
  set y1 [expr {max(0.0, double([$box yMin]) / $dbu - $halo)}]
  set x2 [expr {min($side, double([$box xMax]) / $dbu + $halo)}]
  set y2 [expr {min($side, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Every input port gets hold buffers at the fast corner (the memories need about 50 ps), so
# a strip along the input half of the port edge is kept for buffers. The blockage is soft:
# global placement puts no logic there and repair may buffer in it. A partial blockage of half
# the density made the taps under it illegal (DPL-0033) once the outline grew to 140.4 um and
# a tap column fell inside the strip. It stops 1 um short of the edge, off the end-cap taps.
create_blockage -region [list [expr {$side - 6.4}] 0 [expr {$side - 1.0}] [expr {$side / 2.0}]] -soft

# pins
# All ports stand on the east edge, which faces the spine. Inputs take the south half, which
# is nearer the hub in the north-west bank, and outputs the north half. The top mirrors the
# other banks, so bit k of every bank faces bit k of its neighbour.
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Pins alternate between M4 and M6 and spread evenly over their stretch of the edge.
proc place_east_pins {names side y_from y_to} {
  set step [expr {($y_to - $y_from) / [llength $names]}]
  set layers {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set i 0
  foreach name $names {
    set layer [lindex {M4 M6} [expr {$i % 2}]]
    lassign [dict get $layers $layer] offset pitch width
    set y [expr {$y_from + ($i + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$side - 0.2}] $y] \
      -pin_size [list 0.4 $width]
    incr i
  }
}

set inputs [ports_in_order $block {
  rst_n scan_en scan_in* upd_valid upd_set* upd_way* upd_delta* lookup_* cfg_* clk
  fill_valid fill_set* fill_tag* fill_count* fill_index* fill_data*
}]
set outputs [ports_in_order $block {
  upd_credit resp_hit resp_way* resp_count* resp_data* scan_out*
}]

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $inputs] + [llength $outputs] != $signal_ports} {
  error "floorplan: [expr {$signal_ports - [llength $inputs] - [llength $outputs]}] ports have no planned place"
}

set corner_keepout 1.0
set middle [expr {$side / 2.0}]
place_east_pins $inputs $side $corner_keepout [expr {$middle - 0.5}]
place_east_pins $outputs $side [expr {$middle + 0.5}] [expr {$side - $corner_keepout}]
puts "floorplan: [llength $inputs] input and [llength $outputs] output pins on the east edge"
