# Every supply pin must be on its net.
proc check_supplies {block} {
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are unconnected"
  }
}

# Macros must be fixed, inside the core, on the manufacturing grid and apart.
proc check_macros {block} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges left bottom right top
      if {[lindex $edges 0] < $right && $left < [lindex $edges 2]
          && [lindex $edges 1] < $top && $bottom < [lindex $edges 3]} {
        puts "macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $edges
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
}

# Global-route overflow is accepted at gcells that touch a block's edge alone, one track an edge;
# returns the number of such edges.
proc edge_overflow {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {0.6 * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # the router writes the report only where it leaves congestion
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set edges 0
  foreach {- capacity usage x1 y1 x2 y2} [regexp -all -inline \
      {capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set near 0
    foreach block_box $boxes {
      lassign $block_box bx1 by1 bx2 by2
      lassign $box gx1 gy1 gx2 gy2
      set inside_x [expr {$gx2 > $bx1 - $reach && $gx1 < $bx2 + $reach}]
      set inside_y [expr {$gy2 > $by1 - $reach && $gy1 < $by2 + $reach}]
      set on_x [expr {abs($gx1 - $bx1) < $reach || abs($gx2 - $bx2) < $reach || abs($gx2 - $bx1) < $reach || abs($gx1 - $bx2) < $reach}]
      set on_y [expr {abs($gy1 - $by1) < $reach || abs($gy2 - $by2) < $reach || abs($gy2 - $by1) < $reach || abs($gy1 - $by2) < $reach}]
      if {$inside_x && $inside_y && ($on_x || $on_y)} {
        set near 1
      }
    }
    if {!$near || $usage - $capacity > 1} {
      error "route: global route short at $x1 $y1 $x2 $y2 um (usage $usage, capacity $capacity), away from any block's edge or more than one track"
    }
    incr edges
  }
  set markers [regexp -all -line {^violation type} $text]
  if {$markers != $edges} {
    error "route: $markers congestion markers, $edges of them read"
  }
  return $edges
}
