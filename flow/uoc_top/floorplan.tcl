set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions by name
proc find_partition {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no hardened partition $name"
  }
  return $inst
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size [find_partition $block u_bank0]] bank_width bank_height
lassign [master_size [find_partition $block u_train]] train_width train_height
puts [format "floorplan: bank %.2f x %.2f um, training %.2f x %.2f um" \
  $bank_width $bank_height $train_width $train_height]

# channels and strips
# The spine and the middle channel are just under 12 um (333 M3 tracks across the spine). The
# strips hold the input stages, and the east column takes whatever width squares the die.
set spine 11.988
set middle_channel 11.976
set train_gap 11.988
set west_column 20.304
set north_strip 20.0
set south_margin 10.0
set east_column_least 30.0

# Pins of the north banks (R0, MY) fall on the top's M4 and M6 tracks when the bank's origin
# is on a 0.192 um step. The south banks are mirrored in y, so their M4 pins land on tracks
# through the middle channel's odd width and their M6 pins fall between tracks.
set north_y [expr {$south_margin + $train_height + $train_gap + $bank_height + $middle_channel}]
set north_y [expr {ceil($north_y / 0.192) * 0.192}]
set south_y [expr {$north_y - $middle_channel - $bank_height}]
set train_y [expr {$south_y - $train_gap - $train_height}]

set west_x $west_column
set east_x [expr {$west_x + $bank_width + $spine}]
set spine_center [expr {$west_x + $bank_width + $spine / 2.0}]

# The training partition sits under the south-west bank, clear of the spine's south end, so
# that the south pair's results leave the spine into the open strip under the south-east bank.
# Its pins are on M5, whose tracks repeat every 0.048 um, and rows every 0.054 um.
set train_x [expr {round(($west_x + ($bank_width - $train_width) / 2.0) / 0.432) * 0.432}]

# square die
set height [expr {$north_y + $bank_height + $north_strip}]
set width [expr {$east_x + $bank_width + $east_column_least}]
set side [expr {ceil(max($width, $height) / 2.16) * 2.16}]
puts [format "floorplan: top die %.2f um square, east column %.2f um, north strip %.2f um" \
  $side [expr {$side - $east_x - $bank_width}] [expr {$side - $north_y - $bank_height}]]

# The core stands one row inside the die's north and south edges. With the rows on the edges,
# half of each edge rail lay outside the die, the grid generator dropped its vias (PDN-0195), and
# the edge rows' ground hung on the rail alone: 3.97% of drop at an input buffer on the north edge.
set row_height 0.27
initialize_floorplan -site $SITE -die_area [list 0 0 $side $side] \
  -core_area [list 0 $row_height $side [expr {$side - $row_height}]]
source $TRACKS_TCL

# The banks face each other across the spine. u_bank1 is mirrored about y, u_bank2 about x
# and u_bank3 turned by 180, so every bank's inputs stand on the half of its edge nearer the
# hub and bit k of each bank faces bit k of its neighbour.
set placements [list \
  u_bank0 [list $west_x $north_y R0] \
  u_bank1 [list $east_x $north_y MY] \
  u_bank2 [list $west_x $south_y MX] \
  u_bank3 [list $east_x $south_y R180] \
  u_train [list $train_x $train_y R0]]

foreach {name place} $placements {
  lassign $place x y orientation
  set inst [find_partition $block $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
}

# M6 tracks of the south banks
# The south banks are mirrored in y, and no origin puts both their M4 and their M6 pins on the
# kit's tracks. The middle channel's width puts the M4 pins on track, and the M6 pins stood
# 0.024 um off it, where detailed routing left 3,843 of its 4,244 violations (shorts and
# off-grid wires on M6 at the south half of the spine). South of the middle channel's centre
# line, M6 has tracks of its own, laid through the south banks' pins; north of it, the kit's.
proc pin_offset {block inst layer pitch} {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          set bbox [$iterm getBBox]
          set center [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
          return [expr {$center % $pitch}]
        }
      }
    }
  }
  error "floorplan: $inst has no pin on $layer"
}
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
if {$m6_grid eq "NULL" || [$m6_grid getNumGridPatternsY] != 1} {
  error "floorplan: M6 has no single track pattern in y to split"
}
lassign [$m6_grid getGridPatternY 0] north_origin north_count m6_pitch
if {[pin_offset $block u_bank0 M6 $m6_pitch] != $north_origin % $m6_pitch} {
  error "floorplan: the north banks' M6 pins are off the kit's tracks"
}
set south_origin [pin_offset $block u_bank2 M6 $m6_pitch]
if {[pin_offset $block u_bank3 M6 $m6_pitch] != $south_origin} {
  error "floorplan: the two south banks' M6 pins need different tracks"
}
set x_patterns {}
for {set i 0} {$i < [$m6_grid getNumGridPatternsX]} {incr i} {
  lappend x_patterns [$m6_grid getGridPatternX $i]
}
set split [expr {round(($north_y - $middle_channel / 2.0) * $dbu)}]
set south_count [expr {($split - $south_origin) / $m6_pitch + 1}]
set south_last [expr {$south_origin + ($south_count - 1) * $m6_pitch}]
set north_first [expr {$north_origin + (($south_last + $m6_pitch - $north_origin + $m6_pitch - 1) / $m6_pitch) * $m6_pitch}]
set north_count [expr {($north_origin + ($north_count - 1) * $m6_pitch - $north_first) / $m6_pitch + 1}]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
foreach pattern $x_patterns {
  $m6_grid addGridPatternX {*}$pattern
}
$m6_grid addGridPatternY $south_origin $south_count $m6_pitch
$m6_grid addGridPatternY $north_first $north_count $m6_pitch
puts [format "floorplan: M6 tracks from %.3f um every %.3f um up to %.3f um, then from %.3f um" \
  [expr {double($south_origin) / $dbu}] [expr {double($m6_pitch) / $dbu}] \
  [expr {double($south_last) / $dbu}] [expr {double($north_first) / $dbu}]]

# spine taps
# The spine rows are shorter than the tap step puts taps in, and a cell in them would be out
# of reach of any tap, so each spine row gets one tap at its middle.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Rows are cut out of a box in dbu, each crossing row kept on either side of it; returns the
# number of rows cut.
proc cut_rows_out {block box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_y0 || [$row_box yMin] >= $box_y1 || [$row_box xMax] <= $box_x0 || [$row_box xMin] >= $box_x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x0 - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$x0 + (($box_x1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}

# west mouth of the middle channel
# The fill bus turns into the middle channel here. With rows across the mouth, the rails' via
# stacks to the M5 straps fenced its M2 and M4 tracks, and detailed routing stalled at 170 to
# 240 violations, all within the mouth. The rows are cut back 6 um into the channel.
set mouth [list [expr {round(($west_x - $macro_row_halo) * $dbu)}] [expr {round(($south_y + $bank_height) * $dbu)}] \
  [expr {round(($west_x + 6.0) * $dbu)}] [expr {round($north_y * $dbu)}]]
set cut [cut_rows_out $block $mouth]
if {$cut == 0} {
  error "floorplan: no rows cross the middle channel's west mouth"
}
puts "floorplan: $cut rows cut back at the middle channel's west mouth"

set tap_master [[ord::get_db] findMaster $tap_cell]
set spine_west [expr {round(($west_x + $bank_width) * $dbu)}]
set spine_east [expr {round($east_x * $dbu)}]
set spine_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "spine_tap_$spine_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr spine_taps
}
if {$spine_taps == 0} {
  error "floorplan: no spine rows found for taps"
}
puts "floorplan: $spine_taps taps in the spine rows"

# Both halves of the middle channel are kept free of logic by soft blockages, which repair may
# still buffer in. Without them, placement
# filled the east half with the ops queue's logic, and put 159 of the fill stage's output
# inverters at the west half's mouth, where global routing overflowed.
create_blockage -region [list $east_x [expr {$south_y + $bank_height}] [expr {$east_x + $bank_width}] $north_y] -soft
create_blockage -region [list $west_x [expr {$south_y + $bank_height}] [expr {$west_x + $bank_width}] $north_y] -soft

# pins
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

# Pins alternate between two layers of the edge's direction and spread evenly from one
# position along the edge to another. Each stands on the nearest track of its layer as the
# block has them, so that the split M6 tracks serve the pins south of the middle channel too.
proc nearest_track {layer along edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "floorplan: no tracks on $layer"
  }
  set position [expr {round($along * $dbu)}]
  set best ""
  set in_y [expr {$edge in {east west}}]
  set patterns [expr {$in_y ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [expr {$in_y ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin count step
    set index [expr {max(0, min($count - 1, round(double($position - $origin) / $step)))}]
    set track [expr {$origin + $index * $step}]
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "floorplan: no track patterns on $layer"
  }
  return [expr {double($best) / $dbu}]
}

proc place_edge_pins {names edge from to side} {
  set widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set pair [expr {$edge in {north south} ? {M5 M7} : {M4 M6}}]
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set layer [lindex $pair [expr {$i % 2}]]
    set width [dict get $widths $layer]
    set along [nearest_track $layer [expr {$from + ($i + 0.5) * $step}] $edge]
    switch $edge {
      north {place_pin -pin_name $name -layer $layer -location [list $along [expr {$side - 0.2}]] -pin_size [list $width 0.4]}
      south {place_pin -pin_name $name -layer $layer -location [list $along 0.2] -pin_size [list $width 0.4]}
      east {place_pin -pin_name $name -layer $layer -location [list [expr {$side - 0.2}] $along] -pin_size [list 0.4 $width]}
      west {place_pin -pin_name $name -layer $layer -location [list 0.2 $along] -pin_size [list 0.4 $width]}
    }
    incr i
  }
  return [llength $names]
}

# Lookup, clock and reset enter on the north edge above the spine, fill on the west edge at
# the middle channel, ops leave on the east edge and retirement enters below the training
# partition. The handshake pins stand at the ends of the lookup and fill rows nearest the
# north-west corner, where the slot control sits, because each ready register waits for both
# valids and for rst_n, all late in the cycle. ops_ready stands in the middle of the ops row.
set north [ports_in_order $block {lookup_valid lookup_ready rst_n lookup_* clk}]
set west [ports_in_order $block {fill_type* fill_addr* fill_count* fill_data* fill_ready fill_valid}]
set east [ports_in_order $block {ops_hit ops_set* ops_way* ops_count* ops_data*}]
set east [linsert $east [expr {[llength $east] / 2}] ops_valid ops_ready]

set hub_y [expr {$north_y - $middle_channel / 2.0}]
set placed 0
incr placed [place_edge_pins $north north [expr {$spine_center - 20.0}] [expr {$spine_center + 20.0}] $side]
incr placed [place_edge_pins $west west [expr {$hub_y - 60.0}] [expr {$hub_y + 60.0}] $side]
incr placed [place_edge_pins $east east [expr {$hub_y - 50.0}] [expr {$hub_y + 50.0}] $side]

# Retirement and the drop count run straight up over the training partition on M7, each from a
# pin right under the partition pin that it joins, because only the 10 um strip below the
# partition has layers across, and routes that turned there overflowed it. The scan pins take
# the edge east of the partition.
set train [find_partition $block u_train]
set used_tracks {}
set straight 0
foreach name [ports_in_order $block {retire_* perf_*}] {
  set x ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm getInst] eq $train} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {$x eq ""} {
    error "floorplan: $name joins no pin of the training partition"
  }
  set track [expr {round(($x - 0.016) / 0.064)}]
  while {$track in $used_tracks} {
    incr track
  }
  lappend used_tracks $track
  place_pin -pin_name $name -layer M7 -location [list [expr {0.016 + $track * 0.064}] 0.2] -pin_size {0.032 0.4}
  incr straight
}
incr placed $straight
set south [ports_in_order $block {scan_*}]
incr placed [place_edge_pins $south south [expr {$train_x + $train_width}] [expr {$train_x + $train_width + 40.0}] $side]

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "floorplan: [expr {$signal_ports - $placed}] ports have no planned place"
}
puts "floorplan: pins north [llength $north], west [llength $west], east [llength $east], south [expr {$straight + [llength $south]}]"

# unit regions
# A region keeps the registers that match its patterns inside its box, and other cells may
# share it. The placement stage adds the registers by name, because the scan swap makes every
# flop anew after this stage.
proc unit_region {block name patterns box} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbStringProperty_create $region members $patterns
  puts [format "floorplan: region %s %.1f %.1f %.1f %.1f" $name $x1 $y1 $x2 $y2]
}

# Adds to a region the combinational cells that serve only its registers: the fan-in of their
# data and enable pins, as far as every load of a cell is such a register or cell. These cells
# keep their names through the scan swap, so they join the region here.
proc join_serving_logic {block name} {
  set region [$block findRegion $name]
  set patterns [[odb::dbStringProperty_find $region members] getValue]
  set served {}
  set queue {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set served $inst 1
        lappend queue $inst
        break
      }
    }
  }
  set joined 0
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $served $cell]
            || [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
          continue
        }
        set only 1
        foreach out [$cell getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$out getNet] getBTerms]]} {
            set only 0
          }
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $served [$load getInst]]} {
              set only 0
            }
          }
        }
        if {$only} {
          dict set served $cell 1
          lappend queue $cell
          $region addInst $cell
          incr joined
        }
      }
    }
  }
  puts "floorplan: $joined cells join region $name with the registers they serve"
}

set halo $macro_row_halo
set bank_top [expr {$north_y + $bank_height}]
set spine_west [expr {$west_x + $bank_width + $halo}]
set spine_east [expr {$east_x - $halo}]
set column_east [expr {$east_x + $bank_width + $halo}]
set west_edge [expr {$west_x - $halo}]

unit_region $block slot_control \
  {u_lookup.lookup_ready* u_lookup.fill_ready* u_lookup.bubble* u_lookup.credits* u_reset.*} \
  [list 0 [expr {$bank_top - 20.0}] $west_edge $side]
unit_region $block lookup_stage {u_lookup.bank_* u_lookup.token_*} \
  [list [expr {$spine_center - 50.0}] [expr {$bank_top + $halo}] $spine_west $side]
# Its multiplexers join it, since left out they lay in the spine, where the lookup bits then
# crossed the spine's north end three times.
join_serving_logic $block lookup_stage
unit_region $block fill_stage {u_fill.* u_config.*} \
  [list 0 [expr {$hub_y - 60.0}] $west_edge [expr {$hub_y + 60.0}]]
# The fill stage's aligning multiplexers join it too. Left out, they lay in the mouth of the
# middle channel between the stage's registers, and 880 nets crossed the mouth's 735 tracks.
join_serving_logic $block fill_stage

# The pair registers stand in the strips just off the ends of the spine, where their results
# turn east, since the spine itself has no room left for them beside the bank inputs' repeaters.
unit_region $block north_pair {u_steer.north_*} \
  [list $spine_west [expr {$bank_top + $halo}] [expr {$spine_center + 90.0}] $side]
set south_pair_x [expr {$spine_center + 30.0 + $halo}]
unit_region $block south_pair {u_steer.south_*} \
  [list $south_pair_x [expr {$south_y - 30.0}] [expr {$south_pair_x + 80.0}] [expr {$south_y - $halo}]]

# The ops queue's registers stand in the east column beside the ops pins, and so does the logic
# that serves them alone. Placement keeps cells that are not members out of a region, so with
# the registers alone in it, their multiplexers lay against its south edge, where global
# routing found 5,700 wires to cross 5,100 tracks.
unit_region $block ops_queue {u_ops_queue.* u_steer.stage_*} \
  [list $column_east [expr {$hub_y - 55.0}] $side [expr {$hub_y + 55.0}]]
join_serving_logic $block ops_queue

# The update registers stand under the south-west bank, just west of the spine's south end,
# beside training's update pins. The south pair's results leave the spine's end eastwards, and
# with the registers across the spine's end the two flows crossed there.
unit_region $block update_channel {u_update.*} \
  [list [expr {$west_x + $bank_width - 60.0}] [expr {$train_y + $train_height + $halo}] \
    [expr {$west_x + $bank_width - $halo}] [expr {$south_y - $halo}]]
