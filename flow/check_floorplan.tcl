foreach name {LEVEL CHECK_DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    error "check_floorplan: $name is not set"
  }
}
set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set settings_file [file join [file dirname [info script]] $level settings.tcl]
# A stepping's level (LEVEL_c0) has its own settings and the A0 level's targets, but for the
# pin rules that it names itself.
set stepping $level
regsub {_c0$} $level {} level
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
set block_lefs {}
if {[info exists ::env(PARTITION_LEFS)]} {
  set block_lefs $::env(PARTITION_LEFS)
}

# targets by level
set targets {
  uoc_bank {utilization 53.0 top_layer M6 chains 4}
  uoc_train {utilization 56.0 top_layer M6 chains 4}
  uoc_top {utilization {} top_layer M7 chains 4}
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for level $level"
}
set target [dict get $targets $level]
set utilization_margin 2.0
set channel_limit 12.0
set macro_orientations {
  uoc_bank {u_tag MY u_data0 MY u_data1 R0 u_data2 MY u_hint_lo MY u_hint_hi R0}
  uoc_train {}
  uoc_top {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180 u_train R0}
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# settings
foreach path [concat [list $def_file $settings_file $::env(TECH_LEF)] $::env(CELL_LEFS) \
    $::env(MACRO_LEFS) $block_lefs] {
  if {![file readable $path]} {
    error "check_floorplan: cannot read $path"
  }
}
set settings [namespace eval settings [list source $settings_file]]
foreach name {macro_row_halo signal_layers clock_layers} {
  if {![info exists settings::$name]} {
    error "check_floorplan: $settings_file does not set $name"
  }
}
set halo [set settings::macro_row_halo]

# database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "check_floorplan: $def_file holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts [format "check_floorplan: %s from %s, die %.2f x %.2f um" $level $def_file \
  [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]

proc box_um {box dbu} {
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# utilization
# Cells, taps and macros over the core, fill and decap left out.
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "check_floorplan: the core has no area"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set wanted [dict get $target utilization]
if {$wanted eq ""} {
  puts [format "note utilization %.1f%% has no target at this level" $utilization]
} elseif {abs($utilization - $wanted) > $utilization_margin} {
  fail [format "utilization %.1f%% is outside %.0f +- %.0f%%" $utilization $wanted $utilization_margin]
} else {
  pass [format "utilization %.1f%% (target %.0f +- %.0f%%)" $utilization $wanted $utilization_margin]
}

# macro orientation
set planned [dict get $macro_orientations $level]
set found {}
foreach inst $macros {
  set name [$inst getName]
  set key ""
  foreach candidate [dict keys $planned] {
    if {[regexp "^${candidate}(\[./\]|$)" $name]} {
      set key $candidate
    }
  }
  if {$key eq ""} {
    fail "macro $name is not in the plan of $level"
    continue
  }
  dict lappend found $key $name
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set orientation [$inst getOrient]
  if {$orientation ne [dict get $planned $key]} {
    fail "macro $name is $orientation, planned [dict get $planned $key]"
  } else {
    pass "macro $name is $orientation"
  }
}
foreach key [dict keys $planned] {
  if {![dict exists $found $key]} {
    fail "macro $key is missing"
  } elseif {[llength [dict get $found $key]] > 1} {
    fail "macro $key matches [llength [dict get $found $key]] instances"
  }
}

# keep-outs
# No row and no cell may come within the row halo of a macro. Sides flush with the core edge
# or with another macro have nothing to keep out.
foreach inst $macros {
  lassign [box_um [$inst getBBox] $dbu] x1 y1 x2 y2
  set ring [list [expr {$x1 - $halo + 0.001}] [expr {$y1 - $halo + 0.001}] \
    [expr {$x2 + $halo - 0.001}] [expr {$y2 + $halo - 0.001}]]
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox] $dbu] $ring]} {
      incr rows_inside
    }
  }
  set cells_inside 0
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps [box_um [$cell getBBox] $dbu] $ring]} {
      incr cells_inside
    }
  }
  if {$rows_inside > 0 || $cells_inside > 0} {
    fail "macro [$inst getName] has $rows_inside rows and $cells_inside cells within its $halo um halo"
  } else {
    pass "macro [$inst getName] keeps $halo um clear"
  }
}

# pin sides
proc pin_edge {bterm die_box dbu} {
  lassign $die_box dx1 dy1 dx2 dy2
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box $dbu] x1 y1 x2 y2
      set y [expr {($y1 + $y2) / 2.0}]
      set x [expr {($x1 + $x2) / 2.0}]
      if {abs($x2 - $dx2) < 0.01} {return [list east $y]}
      if {abs($x1 - $dx1) < 0.01} {return [list west $y]}
      if {abs($y2 - $dy2) < 0.01} {return [list north $x]}
      if {abs($y1 - $dy1) < 0.01} {return [list south $x]}
      return [list inside $x]
    }
  }
  return [list none 0]
}

# Each rule is a port pattern, a direction or "any", the edge and, for the bank, the half. A
# stepping's level takes its A0 level's rules unless it names its own (C0 names none).
set pin_rules {
  uoc_bank {{* INPUT east low} {* OUTPUT east high}}
  uoc_train {{* any north any}}
  uoc_top {
    {lookup_* any north any} {clk any north any} {rst_n any north any}
    {ops_* any east any} {fill_* any west any}
    {retire_* any south any} {perf_* any south any} {scan_* any south any}
  }
}
set middle [expr {([lindex $die_box 1] + [lindex $die_box 3]) / 2.0}]
set edge_counts {}
set pin_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate [dict get $pin_rules [expr {[dict exists $pin_rules $stepping] ? $stepping : $level}]] {
    lassign $candidate pattern direction
    if {[string match $pattern $name] && ($direction eq "any" || $direction eq [$bterm getIoType])} {
      set rule $candidate
      break
    }
  }
  lassign [pin_edge $bterm $die_box $dbu] edge position
  dict incr edge_counts $edge
  if {$rule eq ""} {
    fail "pin $name has no planned side"
    incr pin_faults
    continue
  }
  lassign $rule pattern direction wanted_edge half
  if {$edge ne $wanted_edge} {
    fail "pin $name is on the $edge edge, planned $wanted_edge"
    incr pin_faults
  } elseif {$half eq "low" && $position > $middle || $half eq "high" && $position < $middle} {
    fail [format "pin %s at %.2f um is on the wrong half of the %s edge" $name $position $edge]
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "pins on their planned sides: $edge_counts"
}

# routing layers
set limit [dict get $target top_layer]
set tech [ord::get_db_tech]
set limit_number [[$tech findLayer $limit] getRoutingLevel]
foreach name {signal_layers clock_layers} {
  set range [set settings::$name]
  set highest [lindex [split $range -] end]
  set layer [$tech findLayer $highest]
  if {$layer eq "NULL" || $layer eq ""} {
    fail "settings $name names an unknown layer $highest"
  } elseif {[$layer getRoutingLevel] != $limit_number} {
    fail "settings $name is $range, planned up to $limit"
  } else {
    pass "settings $name is $range"
  }
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_number && [$bterm getSigType] ni {POWER GROUND}} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pin shapes lie above $limit"
} else {
  pass "signal pins at or below $limit"
}

# channels between partitions
# Two partitions that face each other with nothing between them may be at most 12 um apart.
if {$level eq "uoc_top"} {
  set boxes {}
  foreach inst $macros {
    dict set boxes [$inst getName] [box_um [$inst getBBox] $dbu]
  }
  set names [dict keys $boxes]
  set pairs 0
  foreach a $names {
    foreach b $names {
      if {[string compare $a $b] >= 0} {
        continue
      }
      lassign [dict get $boxes $a] ax1 ay1 ax2 ay2
      lassign [dict get $boxes $b] bx1 by1 bx2 by2
      if {min($ay2, $by2) - max($ay1, $by1) > 0} {
        set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set between [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] \
          [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
      } elseif {min($ax2, $bx2) - max($ax1, $bx1) > 0} {
        set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
        set between [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] \
          [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
      } else {
        continue
      }
      set blocked 0
      foreach c $names {
        if {$c ne $a && $c ne $b && [overlaps [dict get $boxes $c] $between]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr pairs
      if {$gap > $channel_limit + 0.001} {
        fail [format "channel between %s and %s is %.3f um" $a $b $gap]
      } else {
        pass [format "channel between %s and %s is %.3f um" $a $b $gap]
      }
    }
  }
  if {$pairs == 0} {
    fail "no facing partitions found"
  }
}

# scan chains
# A chain runs from scan_in[i] through scan flops (cells with SI and SE pins), buffers,
# inverters and partitions (scan_in[i] to scan_out[i]) to scan_out[i].
proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# The next chain element after a net is the one scan flop input, partition scan input or
# scan output that the net reaches directly or through buffers and inverters, since the same
# net also feeds the functional logic. Repair puts up to seven buffers on a chain that crosses
# the top, so the trace follows up to 32.
proc next_in_chain {net index end_net depth} {
  set steps {}
  if {$end_net ne "NULL" && [$net getName] eq [$end_net getName]} {
    lappend steps [list end "" ""]
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$mterm getName]
    if {[$master isBlock]} {
      if {$pin eq "scan_in\[$index\]"} {
        set out [$inst findITerm "scan_out\[$index\]"]
        lappend steps [list partition $inst [expr {$out eq "NULL" ? "" : [$out getNet]}]]
      }
      continue
    }
    if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
      set outputs [signal_pins $inst OUTPUT]
      lappend steps [list flop $inst [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : ""}]]
      continue
    }
    if {$depth < 32 && [llength [signal_pins $inst INPUT]] == 1 \
        && [llength [signal_pins $inst OUTPUT]] == 1 && ![$master isSequential]} {
      set out_net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$out_net ne "NULL"} {
        set steps [concat $steps [next_in_chain $out_net $index $end_net [expr {$depth + 1}]]]
      }
    }
  }
  return $steps
}

set chain_count [dict get $target chains]
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  set end [$block findBTerm "scan_out\[$index\]"]
  if {$start eq "NULL" || $end eq "NULL"} {
    fail "scan chain $index is missing: no scan_in\[$index\] or scan_out\[$index\] port"
    continue
  }
  set net [$start getNet]
  set flops 0
  set partitions 0
  set result ""
  for {set step 0} {$step < 1000000} {incr step} {
    if {$net eq "NULL" || $net eq ""} {
      set result "breaks after $flops flops: an output is unconnected"
      break
    }
    set steps [next_in_chain $net $index [$end getNet] 0]
    if {[llength $steps] == 0} {
      set result "is missing after $flops flops: net [$net getName] reaches no scan flop and not scan_out\[$index\]"
      break
    }
    if {[llength $steps] > 1} {
      set result "branches at net [$net getName]"
      break
    }
    lassign [lindex $steps 0] kind inst net
    if {$kind eq "end"} {
      break
    }
    # A partition stands on every chain, once on each.
    set key [expr {$kind eq "partition" ? "[$inst getName] $index" : [$inst getName]}]
    if {[dict exists $on_chain $key]} {
      set result "loops back at [$inst getName]"
      break
    }
    dict set on_chain $key $index
    if {$kind eq "flop"} {
      incr flops
    } elseif {$kind eq "partition"} {
      incr partitions
    }
  }
  if {$result eq "" && $flops + $partitions == 0} {
    set result "holds no scan flop"
  }
  if {$result ne ""} {
    fail "scan chain $index $result"
  } else {
    pass "scan chain $index: $flops scan flops, $partitions partitions"
  }
}
set stray 0
foreach cell $cells {
  set master [$cell getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" \
      && ![dict exists $on_chain [$cell getName]]} {
    incr stray
  }
}
if {$stray > 0} {
  fail "$stray scan flops are on no chain"
}

# verdict
if {[llength $failures] > 0} {
  puts "check_floorplan: $level FAILED, [llength $failures] faults"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
