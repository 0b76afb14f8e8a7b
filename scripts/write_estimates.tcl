# Writes the netlist of a placed layout and its wires estimated from the placement, for the
# flat timing check while no extracted parasitics exist.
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
estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUT).v
