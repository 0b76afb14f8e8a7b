# C0 keeps the A0 outline, macro placement and pins.
source $env(FLOW_DIR)/uoc_train/floorplan.tcl
