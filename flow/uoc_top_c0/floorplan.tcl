# C0 keeps the A0 top's outline, pins, partition placement and regions.
source $env(FLOW_DIR)/uoc_top/floorplan.tcl
