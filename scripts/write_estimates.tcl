# Writes the netlist of a layout and its parasitics for the flat checks: extracted where the
# layout is routed, else estimated from the placement.
foreach name {CHECK_ODB CHECK_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  error "cannot read $::env(CHECK_ODB)"
}
foreach lib $::env(STD_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_OUT).spef
  puts "parasitics extracted from the routed layout"
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
  puts "parasitics estimated from the placement"
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUT).v
