set corner $env(VIEW_CORNER)
foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $env(LEVEL_DIR)/5_place.odb

# The view's constraints leave out the input drivers, which would count into every arc.
read_sdc $env(VIEW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set view_dir $env(LEVEL_DIR)/views
file mkdir $view_dir
write_timing_model -library_name $env(TOP)_$corner $view_dir/$env(TOP)_$corner.lib
if {$env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$env(TOP).lef
}
