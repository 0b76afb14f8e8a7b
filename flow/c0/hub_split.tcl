# Split of the shared bank inputs at the hub (C0 top).
# The fill bus runs from the fill stage at the west edge along the middle channel to the hub,
# where each bit turns north to the north pair's pins and south to the south pair's. Left to the
# electrical repair, a bit got a chain of small buffers about 50 um apart along the channel and
# three or four more in the spine beside the hub (one on the trunk, one for each pair), where
# the spine's rows filled and legalization moved buffers up to 71 um along them; the trees then
# crossed the spine twice and global routing ran short beside the hub (record C0 recovery).
# Here each such net gets one strong buffer in the middle channel west of the hub, placed before
# global placement, which drives the four bank pins over the channel's and the spine's wire
# alone. The nets behind these buffers are kept from the placement's repairs (dont_touch), which
# buffer only the trunk in the channel, and the buffers are held on their sites (FIRM) while the
# placer and the legalizer place the rest round them: placed after global placement as movable
# cells among the repair's new buffers, they had all been moved into the spine. The
# later stages' repairs judge the split nets on global routes and extracted wires as any other.

# Slots on the rows in a box (dbu), on the rows' sites and clear of the fixed cells there,
# nearest the box's east edge first, one every $pitch dbu, as {x y orientation}.
proc c0_hub_slots {block box pitch width} {
  lassign $box x1 y1 x2 y2
  set rows {}
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] >= $y1 && [$rb yMax] <= $y2 && [$rb xMin] < $x2 && [$rb xMax] > $x1} {
      lappend rows [list [$rb yMin] [$rb xMin] [expr {min($x2, [$rb xMax])}] \
        [[$row getSite] getWidth] [$row getOrient] [expr {max($x1, [$rb xMin])}]]
    }
  }
  # cells that stand fixed in the box (taps), whose sites the slots leave free
  set fixed {}
  foreach inst [$block getInsts] {
    set ib [$inst getBBox]
    if {[$inst isFixed] && [$ib xMax] > $x1 && [$ib xMin] < $x2 && [$ib yMax] > $y1 && [$ib yMin] < $y2} {
      lappend fixed [list [$ib xMin] [$ib yMin] [$ib xMax] [$ib yMax]]
    }
  }
  set slots {}
  set column 0
  while 1 {
    set added 0
    foreach row $rows {
      lassign $row y origin hi site orient lo
      # on the row's sites, so that the legalizer takes the cell where it stands
      set x [expr {$hi - ($column + 1) * $pitch}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x >= $lo} {
        incr added
        set free 1
        foreach f $fixed {
          lassign $f fx1 fy1 fx2 fy2
          if {$fy1 <= $y && $fy2 > $y && $fx1 < $x + $width && $fx2 > $x} {
            set free 0
          }
        }
        if {$free} {
          lappend slots [list $x $y $orient]
        }
      }
    }
    if {!$added} {
      break
    }
    incr column
  }
  return $slots
}

# Region of a driver, or of the register behind it through up to three cells of one input (the
# top's registers drive their nets through inverters, which join no region before placement);
# empty if none.
proc c0_driver_region {iterm} {
  set inst [$iterm getInst]
  for {set step 0} {$step < 4} {incr step} {
    if {[$inst getRegion] ne "NULL"} {
      return [[$inst getRegion] getName]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set next NULL
    foreach term [[[lindex $inputs 0] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set next [$term getInst]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set inst $next
  }
  return ""
}

# Puts a buffer of $master before the bank pins of every net that reaches both bank pairs
# ($north and $south: lists of instance names) from a driver in the region $from.
# Returns the new buffers and the nets that they drive, to be released after the repairs
# (dont_touch off, buffers PLACED).
proc c0_hub_split {block master box_um pitch_um from north south} {
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap v $box_um {expr {round($v * $dbu)}}]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    set pins {}
    set pairs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set name [[$iterm getInst] getName]
      if {$name in $north} {
        lappend pins $iterm
        dict set pairs north 1
      } elseif {$name in $south} {
        lappend pins $iterm
        dict set pairs south 1
      }
    }
    if {$driver eq "NULL" || [dict size $pairs] < 2} {
      continue
    }
    if {[c0_driver_region $driver] ne $from} {
      continue
    }
    set y [tcl::mathfunc::min {*}[lmap p $pins {[$p getBBox] yMin}]]
    lappend split [list $net $pins $y]
  }
  set slots [c0_hub_slots $block $box [expr {round($pitch_um * $dbu)}] [$master getWidth]]
  if {[llength $slots] < [llength $split]} {
    error "hub_split: [llength $split] nets but [llength $slots] slots in the box"
  }
  set made {}
  set index 0
  foreach entry [lsort -integer -index 2 $split] {
    lassign $entry net pins
    set name hub_split_$index
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType SIGNAL
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign [lindex $slots $index] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    $out setDoNotTouch 1
    lappend made $inst $out
    incr index
  }
  return $made
}
