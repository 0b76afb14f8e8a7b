# Mean clock arrival of the port registers behind each clock gate, and of the other port
# registers by unit, against the mean of all registers, at one corner of a routed layout.
proc stop {message} {
  puts "FAIL clock_gates $message"
  exit 1
}
foreach name {REPORT_ODB REPORT_SPEF REPORT_SDC REPORT_LIBS REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(REPORT_LIBS) [list $::env(REPORT_ODB) $::env(REPORT_SPEF) $::env(REPORT_SDC)]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]
set corner $::env(REPORT_CORNER)

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stop "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# port registers: flops that a data input reaches or that reach an output
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set port_flops {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
    dict set port_flops [get_full_name $inst] 1
  }
}
if {![dict size $port_flops]} {
  stop "no port registers"
}

# each port register's group: the clock gate above it, or its unit
set groups {}
dict for {name -} $port_flops {
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  set group ""
  while {$group eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set group [string map {\\ ""} [$driver getName]]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$group eq ""} {
    regexp {^([^.]+)} $name -> unit
    set group "$unit (no gate)"
  }
  dict lappend groups $group $name
}

set mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]
puts [format "%s: mean clock arrival of all registers %.1f ps, %d port registers" $corner $mean [dict size $port_flops]]
puts [format "%-46s %5s %9s %9s %9s %9s" group count mean offset earliest latest]
foreach group [lsort [dict keys $groups]] {
  set times [lmap name [dict get $groups $group] {arrival $name/CLK}]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-46s %5d %9.1f %+9.1f %+9.1f %+9.1f" $group [llength $times] $average [expr {$average - $mean}] \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
exit 0
