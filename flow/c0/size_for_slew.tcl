# Sizing for slew ahead of the electrical repair.
# A net whose loads see more than the aim gets the next larger cell of its driver's family
# (same function and threshold voltage, the next drive strength that is not barred), in passes,
# since a larger driver loads its own inputs more. The repair that follows then buffers only
# the nets that no driver size serves: long wires and wide fanouts. Returns the cells resized.

# Families of the kit's cells by name: NAMExSIZE[f]_ASAP7_75t_VT, each a list of names by
# size, without the barred ones ($barred: patterns) unless a pattern of $free frees them.
proc c0_cell_families {barred free} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_([RL])$} $name -> base size fast vt]} {
        continue
      }
      set skip 0
      foreach pattern $barred {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      foreach pattern $free {
        if {[string match $pattern $name]} {
          set skip 0
        }
      }
      if {!$skip} {
        dict lappend families $base/$vt [list $size $name]
      }
    }
  }
  dict for {key members} $families {
    dict set families $key [lsort -integer -index 0 $members]
  }
  return $families
}

# The next cell for a driver: the next larger size of the same threshold. A first trial took the
# low-threshold twin of a regular-threshold driver first; it saved no buffer in the bank, and
# training's power at the typical corner rose from 5.13 to 6.45 mW.
proc c0_next_size {families name} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_([RL])$} $name -> base size fast vt]} {
    return ""
  }
  if {![dict exists $families $base/$vt]} {
    return ""
  }
  foreach member [dict get $families $base/$vt] {
    if {[lindex $member 0] > $size} {
      return [lindex $member 1]
    }
  }
  return ""
}

# Worst slew over a net's load pins, in ps, on the current parasitics.
proc c0_net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc size_for_slew {block aim passes barred free} {
  set families [c0_cell_families $barred $free]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set sized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      # Clock gates are left to the clock-tree stage: a gate sized here for the slew of its
      # registers' clock pins, before the tree, left the bank's gate driving its tree's first
      # buffers and the memories' clock chains at 77 to 89 ps against the 60 ps clock limit.
      if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
          || [string match ICG* [[$driver getMaster] getName]]} {
        continue
      }
      if {[c0_net_load_slew $net] <= $aim} {
        continue
      }
      set larger [c0_next_size $families [[$driver getMaster] getName]]
      if {$larger eq ""} {
        continue
      }
      replace_cell [$driver getName] $larger
      incr sized
    }
    estimate_parasitics -placement
    puts "size_for_slew: pass $pass, $sized drivers made larger"
    incr total $sized
    if {$sized == 0} {
      break
    }
  }
  return $total
}
