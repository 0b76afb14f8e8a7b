set corner $env(VIEW_CORNER)
foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $env(VIEW_DB)

# The view's constraints leave out the input drivers, which would count into every arc. A
# routed layout has its tree, so the clocks are propagated and its wires are extracted.
set routed $env(VIEW_ROUTED)
set ::clock_tree_built $routed
read_sdc $env(VIEW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set view_dir $env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name $env(TOP)_$corner $view_dir/$env(TOP)_$corner.lib
if {$env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$env(TOP).lef
}
