# Planned scan enable tree.
# The scan enable reaches every scan flop, and the functional constraints hold it by case
# analysis, so the placement's repairs leave its net alone and the clock-tree stage's repair
# buffered it later as any long net: at the A0 top 2,076 buffers for 6,597 loads, 832 of them
# with the next buffer as their only load. Here the loads are split by location, halving the
# longer side of their box, into groups of at most scan_tree_leaf_loads pins within
# scan_tree_leaf_span um (half perimeter); each group gets a buffer at its centre of gravity.
# The buffers are grouped again the same way, level by level with scan_tree_fanout and
# scan_tree_span, until one buffer is left, which the port drives. The repair in the
# clock-tree stage, with the case lifted, then mends what the wires from the port need.

proc c0_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {object x y} into groups of at most $most members within $span dbu.
proc c0_split_groups {members most span} {
  set xs [lmap m $members {lindex $m 1}]
  set ys [lmap m $members {lindex $m 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $most && $dx + $dy <= $span} {
    return [list $members]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [c0_split_groups [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
    [c0_split_groups [lrange $sorted $half end] $most $span]]
}

# Puts a buffer of $master at the centre of each group, driving the group's pins; returns the
# new buffers as {input_iterm x y}.
proc c0_buffer_groups {block groups master prefix} {
  set made {}
  set index 0
  foreach group $groups {
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    set x 0
    set y 0
    foreach member $group {
      lassign $member iterm mx my
      $iterm disconnect
      $iterm connect $net
      incr x $mx
      incr y $my
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    lappend made [list [$inst findITerm A] $x $y]
    incr index
  }
  return $made
}

proc scan_enable_tree {block port leaf_loads leaf_span fanout span leaf_cell cell} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_enable_tree: no port $port"
  }
  set root_net [$bterm getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [c0_iterm_xy $iterm]]
    }
  }
  if {[llength $loads] == 0} {
    error "scan_enable_tree: $port drives no pin"
  }
  set db [ord::get_db]
  set leaf_master [$db findMaster $leaf_cell]
  set master [$db findMaster $cell]
  if {$leaf_master eq "NULL" || $master eq "NULL"} {
    error "scan_enable_tree: no cell $leaf_cell or $cell"
  }
  # A group of one pin is passed on to the next level unbuffered, so that no buffer drives a
  # single pin; a level whose groups are no fewer than its members doubles its span.
  set level 0
  set most $leaf_loads
  set reach [expr {int($leaf_span * $dbu)}]
  set cell $leaf_master
  set members $loads
  set count 0
  while {[llength $members] > 1} {
    set groups [c0_split_groups $members $most $reach]
    if {[llength $groups] >= [llength $members]} {
      set reach [expr {$reach * 2}]
      continue
    }
    set next {}
    set buffered {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
      } else {
        lappend buffered $group
      }
    }
    set made [c0_buffer_groups $block $buffered $cell scan_tree_l$level]
    incr count [llength $made]
    puts "scan_enable_tree: level $level, [llength $members] pins in [llength $groups] groups, [llength $made] buffers"
    set members [concat $next $made]
    incr level
    set most $fanout
    set reach [expr {int($span * $dbu)}]
    set cell $master
  }
  [lindex $members 0 0] connect $root_net
  return $count
}
