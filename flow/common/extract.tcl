# Extraction of a routed layout in the open place-and-route tool, as sign-off extracts it: the
# platform's wire and via values and the rules' first process corner. The B0 ECO judges slew on
# it, since the router's own extraction of the B0 top read load_slew39491/A at 81.0 ps where
# sign-off's read 91.8 ps, on the same rules and with the same timing (run 59f860c).
# In: EXTRACT_DEF, the LEFs of the level. Out: EXTRACT_SPEF.
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)
# The platform's values are in the kit's units, which a library sets.
read_liberty [lindex $env(STD_LIBS) 0]
source $env(PLATFORM_DIR)/setRC.tcl
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "extract: %s %.2f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
