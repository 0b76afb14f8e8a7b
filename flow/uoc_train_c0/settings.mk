# Stepping C0 of the level: the A0 sources, macros and outline, with the C0 constraints
# (constraints/uoc_train_c0.*.sdc) and the C0 stage scripts in flow/c0.
include flow/uoc_train/settings.mk
SCRIPT_DIRS := flow/c0
STAMP_EXTRA := flow/uoc_train/settings.mk flow/uoc_train/settings.tcl flow/uoc_train/floorplan.tcl $(PNR_OPTIONS) flow/c0/stitch_leaves.tcl
PLACE_STAMP_EXTRA := flow/c0/size_for_slew.tcl flow/c0/scan_enable_tree.tcl
# Synthesis sees no wires: with the 90 ps limit it buffered the netlist for slew (310 more cells
# in the bank, 413 in training), which the layout's repairs judge on wires. C0 synthesizes from
# the A0 functional constraints (the same clock, budgets and setup uncertainty) and so starts
# from the A0 netlist; every later stage reads the C0 constraints.
SYNTH_SDC := constraints/uoc_train.func.sdc
