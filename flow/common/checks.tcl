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
