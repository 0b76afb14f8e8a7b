# Power of one instance of a level in one window, from the pin activities of a SAIF file.
foreach name {POWER_LEVEL POWER_NETLIST POWER_SPEF POWER_SDC POWER_LIBS POWER_SAIF POWER_SCOPE POWER_JSON POWER_GROUPS_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_LEVEL)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# clock tree
set worst_slew 0
foreach pin [get_pins -hierarchical */CLK] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts "clock pin slew $worst_slew"

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_GROUPS_JSON)

# Standard cells are taken by name, so memories and partitions stay out of the sum.
set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]
puts "standard cells [llength $cells] of [llength [get_cells *]]"
report_power -instances $cells -digits 6 -format json > $::env(POWER_JSON)
