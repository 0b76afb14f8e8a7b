# Repeaters halfway along long two-pin data nets, for the ECO stages (flow/common/eco.tcl and
# flow/c0/eco.tcl): a level that sets eco_split_cell and eco_split_length has them put in
# before each round's electrical repair.

# Whether a point (dbu) lies inside a block's outline.
proc in_block {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      if {$x > [$b xMin] && $x < [$b xMax] && $y > [$b yMin] && $y < [$b yMax]} {
        return 1
      }
    }
  }
  return 0
}

# The nearest point (dbu) that a row of sites covers. Beside a block's halo there are no rows,
# and a repeater put there is legalized to the nearest free site outside every region, which at
# the C0 top's north edge was its driver's end of the wire, 44 um away (round after round).
proc on_row {block x y} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
    if {$distance == 0} {
      break
    }
  }
  return [lrange $best 1 2]
}

# Repeaters halfway along long two-pin data nets over their slew limit (see repair_round);
# returns how many were put in.
proc split_violating_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set seen {}
  foreach {name is_clock} [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$is_clock || $pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net in $seen || [$net isDoNotTouch] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    lappend seen $net
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq "" || [[[$driver getInst] getMaster] isBlock] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] ok x1 y1
    lassign [$load getAvgXY] ok2 x2 y2
    if {!$ok || !$ok2} {
      continue
    }
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$length <= $::eco_split_length * $dbu} {
      continue
    }
    # halfway along the L that turns at (x1, y2) or at (x2, y1), whichever keeps it off blocks
    set half [expr {$length / 2.0}]
    set dy [expr {abs($y2 - $y1)}]
    set dx [expr {abs($x2 - $x1)}]
    set sy [expr {$y2 >= $y1 ? 1 : -1}]
    set sx [expr {$x2 >= $x1 ? 1 : -1}]
    set points {}
    # y first
    if {$half <= $dy} {
      lappend points [list $x1 [expr {$y1 + $sy * $half}]]
    } else {
      lappend points [list [expr {$x1 + $sx * ($half - $dy)}] $y2]
    }
    # x first
    if {$half <= $dx} {
      lappend points [list [expr {$x1 + $sx * $half}] $y1]
    } else {
      lappend points [list $x2 [expr {$y1 + $sy * ($half - $dx)}]]
    }
    set where ""
    foreach point $points {
      if {![in_block $block {*}$point]} {
        set where $point
        break
      }
    }
    if {$where eq ""} {
      continue
    }
    lassign [on_row $block {*}$where] x y
    set repeater [insert_buffer -buffer_cell $::eco_split_cell -load_pins [list $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_split -net_name eco_split]
    # The repeater joins the region in which it stands, since the legalizer keeps a cell out of
    # a region that it has not joined (as the B0 ECO's repeaters).
    set inst [$block findInst [get_full_name $repeater]]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          break
        }
      }
      if {[$inst getRegion] ne "NULL"} {
        break
      }
    }
    incr split
  }
  return $split
}
