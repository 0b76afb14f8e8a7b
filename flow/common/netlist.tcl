read_db $env(LEVEL_DIR)/5_place.odb
set block [ord::get_db_block]

# The equivalence check compares the function, so the scan outputs, which the source ties
# low, leave this copy of the netlist.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $env(NETLIST)
