# Stepping C0 of the top: the A0 sources, outline, pins and partition placement, with the C0
# constraints (constraints/uoc_top_c0.*.sdc), the C0 partitions (build/LEVEL_c0) and the C0
# placement script; the other stages run the A0 top's own scripts.
include flow/uoc_top/settings.mk
PARTITION_SUFFIX := _c0
SCRIPT_DIRS := flow/uoc_top flow/c0
STAMP_EXTRA := flow/uoc_top/settings.mk flow/uoc_top/settings.tcl flow/uoc_top/floorplan.tcl flow/uoc_top/cts.tcl flow/c0/route.tcl $(PNR_OPTIONS)
PLACE_STAMP_EXTRA := flow/c0/hub_split.tcl flow/c0/size_for_slew.tcl flow/c0/scan_enable_tree.tcl flow/uoc_top/place_hook.tcl
override GDS_FILES = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach partition,$(PARTITIONS),build/$(partition)_c0/final.gds)
# Synthesis sees no wires: with the 90 ps limit it buffered the netlist for slew (310 more cells
# in the bank, 413 in training), which the layout's repairs judge on wires. C0 synthesizes from
# the A0 functional constraints (the same clock, budgets and setup uncertainty) and so starts
# from the A0 netlist; every later stage reads the C0 constraints.
SYNTH_SDC := constraints/uoc_top.func.sdc
