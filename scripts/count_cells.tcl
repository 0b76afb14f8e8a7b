set check cell_count
source [file join [file dirname [info script]] read_layout.tcl]
set level [$block getName]

set classes {
  logic "logic"
  scan_flops "flip-flops, scan"
  plain_flops "flip-flops, plain"
  clock_gates "clock gates"
  clock_buffers "clock buffers and inverters"
  repair_buffers "repair buffers and inverters"
  scan_tree "scan enable tree buffers"
  hold_cells "hold and delay cells"
  tie_cells "tie cells"
  taps "taps"
  fill "fill and decap"
  macros "macros"
  partitions "partitions"
}
dict for {class label} $classes {
  set count($class) 0
  set area($class) 0.0
}

proc library_names {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  return [lmap lef $::env($variable) {file rootname [file tail $lef]}]
}
set macro_libraries [library_names CHECK_MACRO_LEFS]
set partition_libraries [library_names CHECK_BLOCK_LEFS]

# Buffers and inverters are told apart by the name that the step which placed them gives.
# Synthesis names its own cells _N_, and the repair's remapping of gates names them remapN.
# The B0 ECO names its repeaters eco_repeaterN, and C0's placement the buffers of its planned
# scan enable tree scan_tree_lLEVEL_N. C0's top names its buffers that split the fill bus at the
# hub hub_split_N (placement) and its ECO's repeaters eco_splitN, which count as repair buffers.
set tree_names {^(clkbuf_|clock_tap_|clock_trunk_|clock_root|clock_balance|gate_balance|partition_clock|partition_delay|memory_clock|memory_delay)}
set repair_names {^((rebuffer|load_slew|wire|max_length|input|output|eco_repeater|eco_split)[0-9]+|hub_split_[0-9]+)$}
set logic_names {^(_[0-9]+_|remap[0-9]+)$}
set logic_masters {^(A2O1A1|O2A1O1|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|MAJ|FA|HA)[0-9A-Za-z]*_ASAP7_}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  global tree_names repair_names logic_names logic_masters macro_libraries partition_libraries
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set library [[$master getLib] getName]
    if {$library in $partition_libraries} {
      return partitions
    }
    if {$library in $macro_libraries} {
      return macros
    }
    return {}
  }
  switch -regexp -- $cell {
    {^TAPCELL} {return taps}
    {^(FILLER|DECAP)} {return fill}
    {^SDF} {return scan_flops}
    {^(DFF|ASYNC_DFF)} {return plain_flops}
    {^ICG} {return clock_gates}
    {^TIE} {return tie_cells}
    {^HB[0-9]} {return hold_cells}
  }
  if {[regexp $logic_masters $cell]} {
    return logic
  }
  if {![regexp {^(BUF|INV|CKINVDC)} $cell]} {
    return {}
  }
  if {[regexp $tree_names $name] || [drives_clock $inst]} {
    return clock_buffers
  }
  if {[regexp {^scan_tree_l[0-9]+_[0-9]+$} $name]} {
    return scan_tree
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_cells
  }
  if {[regexp $repair_names $name]} {
    return repair_buffers
  }
  if {[regexp $logic_names $name]} {
    return logic
  }
  return {}
}

# count and area by class
if {[llength [$block getInsts]] == 0} {
  stop "$def_file holds no cell"
}
set unknown {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  if {$class eq ""} {
    lappend unknown "[$inst getName] [[$inst getMaster] getName]"
    continue
  }
  incr count($class)
  set area($class) [expr {$area($class) + [cell_area [$inst getMaster]]}]
}

puts [format "%-9s %-34s %9s %12s" $level class cells "area um2"]
set cells 0
set cells_area 0.0
dict for {class label} $classes {
  puts [format "%-9s %-34s %9d %12.1f" $level $label $count($class) $area($class)]
  if {$class ni {taps fill macros partitions}} {
    incr cells $count($class)
    set cells_area [expr {$cells_area + $area($class)}]
  }
}
puts [format "%-9s %-34s %9d %12.1f" $level "cells without taps, fill, blocks" $cells $cells_area]
if {[llength $unknown]} {
  puts [format "%-9s %-34s %9d" $level "no class" [llength $unknown]]
  puts "FAIL cell_count $level: [llength $unknown] cells of no class in $def_file, first [lindex $unknown 0]"
  exit 1
}
puts [format "PASS cell_count %s: %d cells of %.1f um2 without taps, fill and blocks in %s" \
  $level $cells $cells_area $def_file]
