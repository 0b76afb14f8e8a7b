# C0 stands the pair gates in the spine as A0 does.
source $env(FLOW_DIR)/uoc_top/place_hook.tcl
