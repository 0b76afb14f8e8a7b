# Pair gates in the spine, before global placement.
# Each response bit of a bank faces the same bit of its neighbour across the spine, and the top
# ORs the two into its pair register in the strip. Left to the placer, the gates sat beside the
# registers, so both banks' bits ran the length of the spine: at the spine's north end global
# routing found 786 nets against 770 tracks. Here every gate that joins a pin of each bank of a
# pair stands in the spine row at the height of the two pins, and sends one wire to the strip.
# The gates are held while the rest are placed ($held_cells), then given back to the legalizer.
# They are kept from the repairs (dont_touch), whose remapping had rebuilt 191 of them beside
# the south pair's registers, so that both banks' wires ran the spine again.

set dbu [$block getDbUnitsPerMicron]

proc pin_center_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spine rows: rows that lie between the two columns of banks
set bank_west [$block findInst u_bank0]
set bank_east [$block findInst u_bank1]
if {$bank_west eq "NULL" || $bank_east eq "NULL"} {
  error "place_hook: no u_bank0 or u_bank1"
}
set spine_x0 [[$bank_west getBBox] xMax]
set spine_x1 [[$bank_east getBBox] xMin]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
    lappend spine_rows [list [$box yMin] [$box yMax] $row]
  }
}
if {[llength $spine_rows] == 0} {
  error "place_hook: no rows in the spine"
}

# Occupied spans of each spine row, from the cells already there (the taps).
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
    continue
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {spans x0 x1} {
  foreach span $spans {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# Puts inst in the spine row nearest to y, at the free site nearest to the spine's centre,
# trying rows further away in turn. Returns 1 when placed.
proc put_in_spine {inst y} {
  upvar #0 spine_rows spine_rows occupied occupied spine_x0 spine_x0 spine_x1 spine_x1
  set width [[$inst getMaster] getWidth]
  set order [lsort -real -index 0 [lmap entry $spine_rows {
    lassign $entry y0 y1 row
    list [expr {abs(($y0 + $y1) / 2.0 - $y)}] $row
  }]]
  foreach entry [lrange $order 0 9] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site}]
    set middle [expr {$sites / 2}]
    set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    for {set step 0} {$step < $sites} {incr step} {
      foreach sign {1 -1} {
        set index [expr {$middle + $sign * $step - ($sign < 0 ? $width / $site : 0)}]
        set x0 [expr {[$box xMin] + $index * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax] || ![free_at $spans $x0 $x1]} {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 [$box yMin]
        $inst setPlacementStatus FIRM
        dict lappend occupied [$box yMin] [list $x0 $x1]
        return 1
      }
    }
  }
  return 0
}

set held_cells {}
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
  set west_inst [$block findInst $west]
  set east_inst [$block findInst $east]
  if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
    error "place_hook: no $west or $east"
  }
  set paired 0
  set pins 0
  foreach west_pin [$west_inst getITerms] {
    set name [[$west_pin getMTerm] getName]
    if {![string match resp_* $name] || ![$west_pin isOutputSignal] || [$west_pin getNet] eq "NULL"} {
      continue
    }
    incr pins
    set east_pin [$east_inst findITerm $name]
    if {$east_pin eq "NULL" || [$east_pin getNet] eq "NULL"} {
      error "place_hook: $east has no connected pin $name"
    }
    set east_net [$east_pin getNet]
    set gate NULL
    foreach load [[$west_pin getNet] getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
        continue
      }
      foreach other [$cell getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq $east_net} {
          set gate $cell
        }
      }
    }
    if {$gate eq "NULL"} {
      continue
    }
    if {[$gate getPlacementStatus] eq "FIRM"} {
      continue
    }
    set y [expr {([pin_center_y $west_pin] + [pin_center_y $east_pin]) / 2.0}]
    if {![put_in_spine $gate $y]} {
      error "place_hook: no room in the spine for [$gate getName] at y [expr {$y / $dbu}] um"
    }
    $gate setDoNotTouch 1
    lappend held_cells $gate
    incr paired
  }
  puts "place_hook: $paired of $pins response pins of $west and $east join a gate in the spine"
  if {$paired < $pins} {
    error "place_hook: [expr {$pins - $paired}] response pins of $west have no pair gate"
  }
}
