# Every pin of a clock net must see a transition of at most CHECK_CLOCK_SLEW ps at the slow and
# the fast corner, on the routed layout with its extracted parasitics (requirements: 60 ps on
# clock nets). A clock net is a net that the timer counts as clock, from its driver's pin or port.
# Prints the worst pins and the worst transition.
set check clock_transition
proc stop {message} {
  puts "FAIL $::check $message"
  exit 1
}
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_CLOCK_SLEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
set limit $::env(CHECK_CLOCK_SLEW)
if {![string is double -strict $limit] || $limit <= 0} {
  stop "no limit in '$limit'"
}

source flow/common/corners.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [sta::get_port_pin [lindex [get_ports [$bterm getName]] 0]]
    }
  }
  return ""
}

set nets 0
set pins 0
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_pin $net]
  if {$driver eq "" || ![sta::is_clock $driver]} {
    continue
  }
  incr nets
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no transition at $name"
    }
    incr pins
    lappend found [list $slew $name]
  }
}
if {$nets == 0 || $pins == 0} {
  stop "no clock net in $::env(CHECK_ODB)"
}
set found [lsort -real -decreasing -index 0 $found]
foreach entry [lrange $found 0 9] {
  puts [format "%-60s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
lassign [lindex $found 0] worst worst_pin
set over 0
foreach entry $found {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
if {$over} {
  stop [format "%d of %d clock-net pins over %.1f ps, the worst %s at %.1f ps" $over $pins $limit $worst_pin $worst]
}
puts [format "PASS %s %d pins of %d clock nets at most %.1f ps (%s), limit %.1f ps" $check $pins $nets $worst $worst_pin $limit]
exit 0
