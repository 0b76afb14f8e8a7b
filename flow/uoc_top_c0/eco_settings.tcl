# Settings of the ECO stage alone, kept apart so that a change here redoes only that stage.
# C0 holds the 90 ps data limit and the 10 ps hold uncertainty from its constraints.

# Share of each slew limit kept in hand by the electrical repair on the routed top's extracted
# wires, and the most rounds of repair and routing.
set eco_slew_margin 10
set eco_rounds 5
# Hold slack at the fast corner that the ECO stage keeps on extracted wires, over the 10 ps of
# uncertainty, in ps.
set eco_hold_target 2
# Most that a clock driver's new size may move the mean clock of the registers below it, in ps.
set eco_clock_shift 6
# Tries of routing a round's nets again, the nets at the markers of each try routed anew.
set eco_route_tries 3
# Each two-pin data net over its slew limit whose pins lie more than this many um apart gets a
# repeater of this cell halfway along its wire before a round's repair (flow/c0/eco.tcl). Left
# to the repair alone, the north pair's results kept 24 pins over after two rounds, and the
# third round's buffers crowded the spine's north end until detailed routing left markers.
set eco_split_cell BUFx8_ASAP7_75t_R
set eco_split_length 40
# Once slew and hold are repaired, the cells on the output ports' paths are sized against
# budgets this many ps larger than the constraints' (flow/c0/eco.tcl): flat timing with the
# partitions' registers read ops_data[21] 55.7 ps worse than the top with the partitions' views,
# whose budgets count from another register at the mean clock arrival. What the sizing leaves
# under the larger budgets is scan_out[0], whose path runs inside the training partition.
set eco_output_margin 60

# New and resized cells join the unit region where the repair stands them before each round's
# legalization, as at placement. The legalizer keeps every cell out of a region that it is not a
# member of, so the repairs' buffers for loads inside the fill stage's region went to the first
# free rows at the middle channel's west mouth, about 18 um off, and each round stacked another
# there: nine on fill_data[312]'s path (SS setup -141.6 ps), and two or three pins over the slew
# limit after five rounds. Joined, the rounds left 15, 5, 1 and 0 pins over.
rename detailed_placement c0_detailed_placement
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $region addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getRegion] ne "NULL"} {
        break
      }
    }
  }
  puts "eco: $joined new or resized cells join the region where they stand"
  c0_detailed_placement {*}$args
}
