# Each memory's clock pin must lead the registers' mean clock arrival by an amount inside
# CHECK_LEAD_WINDOW at the slow corner, and by at least CHECK_FAST_LEAD at the fast one (ps), on
# the routed layout with its extracted parasitics.
set check memory_clock_lead
proc stop {message} {
  puts "FAIL $::check $message"
  exit 1
}
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_LEAD_WINDOW CHECK_FAST_LEAD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
lassign $::env(CHECK_LEAD_WINDOW) least most
if {![string is double -strict $least] || ![string is double -strict $most] || $least >= $most} {
  stop "no window in '$::env(CHECK_LEAD_WINDOW)'"
}
set fast_least $::env(CHECK_FAST_LEAD)
if {![string is double -strict $fast_least]} {
  stop "no fast-corner lead in '$fast_least'"
}

source flow/common/corners.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set block [ord::get_db_block]
set clock [get_name [lindex [all_clocks] 0]]

proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stop "no rising clock arrival at $pin ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

set memories 0
set outside {}
foreach corner {SS FF} {
  set mean($corner) [mean_clock_arrival $clock $corner]
}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    stop "[$inst getName] has no clock"
  }
  incr memories
  set name [$inst getName]/clk
  set lead [expr {$mean(SS) - [rising_arrival $name SS]}]
  set fast [expr {$mean(FF) - [rising_arrival $name FF]}]
  puts [format "%-24s lead %6.1f ps at SS, %6.1f ps at FF" $name $lead $fast]
  if {$lead < $least || $lead > $most} {
    lappend outside [format "%s %.1f ps at SS" $name $lead]
  }
  if {$fast < $fast_least} {
    lappend outside [format "%s %.1f ps at FF" $name $fast]
  }
}
if {$memories == 0} {
  stop "no memory in $::env(CHECK_ODB)"
}
puts [format "registers' mean %.1f ps at SS, %.1f ps at FF" $mean(SS) $mean(FF)]
if {[llength $outside]} {
  stop "memory clock pins lead outside $least to $most ps at SS or under $fast_least ps at FF: [join $outside {, }]"
}
puts "PASS $check $memories memory clock pins lead by $least to $most ps at SS and by $fast_least ps or more at FF"
exit 0
