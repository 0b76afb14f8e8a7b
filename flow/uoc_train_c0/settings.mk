# Stepping C0 of the level: the A0 sources, macros and outline, with the C0 constraints
# (constraints/uoc_train_c0.*.sdc) and the C0 stage scripts in flow/c0.
include flow/uoc_train/settings.mk
SCRIPT_DIRS := flow/c0
STAMP_EXTRA := flow/uoc_train/settings.mk flow/uoc_train/settings.tcl flow/uoc_train/floorplan.tcl
PLACE_STAMP_EXTRA := flow/c0/size_for_slew.tcl flow/c0/scan_enable_tree.tcl $(PNR_OPTIONS)
