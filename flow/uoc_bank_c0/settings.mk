# Stepping C0 of the level: the A0 sources, macros and outline, with the C0 constraints
# (constraints/uoc_bank_c0.*.sdc) and the C0 stage scripts in flow/c0.
include flow/uoc_bank/settings.mk
SCRIPT_DIRS := flow/c0
STAMP_EXTRA := flow/uoc_bank/settings.mk flow/uoc_bank/settings.tcl flow/uoc_bank/floorplan.tcl $(PNR_OPTIONS) flow/c0/stitch_leaves.tcl
PLACE_STAMP_EXTRA := flow/c0/size_for_slew.tcl flow/c0/scan_enable_tree.tcl
# The bank synthesizes from its C0 constraints: from the A0 netlist, with fewer buffers of
# synthesis's own, its layout came to 25,234 cells against 24,292 (record C0 recovery).
