source $env(FLOW_DIR)/common/read_libraries.tcl

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
  read_lef $lef
}
read_verilog $env(LEVEL_DIR)/synth.v
link_design $env(TOP)
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl

# netlist area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set CELL_AREA_UM2 0.0
set MACRO_AREA_UM2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set MACRO_AREA_UM2 [expr {$MACRO_AREA_UM2 + $area}]
  } else {
    set CELL_AREA_UM2 [expr {$CELL_AREA_UM2 + $area}]
  }
}
puts [format "netlist area: cells %.1f um2, macros %.1f um2" $CELL_AREA_UM2 $MACRO_AREA_UM2]

# The level's own script sees LEVEL, TOP, PLATFORM_DIR, CELL_AREA_UM2 and MACRO_AREA_UM2
# (from the netlist, taps not yet in), SITE and TRACKS_TCL. It sets the outline with
# initialize_floorplan, sources TRACKS_TCL, and places every macro and every pin.
set LEVEL $env(LEVEL)
set TOP $env(TOP)
set PLATFORM_DIR $env(PLATFORM_DIR)
set SITE $site
set TRACKS_TCL $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $env(FLOORPLAN_TCL)

# outline checks
if {[llength [$block getRows]] == 0} {
  error "floorplan: no rows after flow/$LEVEL/floorplan.tcl"
}
if {[llength [$block getTrackGrids]] == 0} {
  error "floorplan: no routing tracks after flow/$LEVEL/floorplan.tcl"
}
check_macros $block
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

write_db $env(LEVEL_DIR)/2_floorplan.odb
write_def $env(LEVEL_DIR)/2_floorplan.def

set report_dir $env(LEVEL_DIR)/reports
report_design_area > $report_dir/2_floorplan_area.rpt
