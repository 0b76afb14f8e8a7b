# C0 clock tree of the top: the A0 top's stage, with its setup repair run only where an endpoint
# is late (the repair also buffers paths that meet, for slack beyond the target) and its hold
# repair limited to the ends that miss the margin. repair_timing is wrapped for the stage's run.
# The setup repair here sizes cells alone, as at placement: for 104 late ends (scan_in[0] to its
# chain's first register, the ops outputs and the fill stage's registers) its buffering step put
# 14,526 buffers into the top (24,402 cells placed, 41,700 after the tree), while the routing
# stage's repair on global routes closes such paths with 1,192 buffers (418 taken out).
source $env(PNR_OPTIONS)
rename repair_timing c0_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && [worst_slack -max] >= 0} {
    puts [format "cts: no late endpoint (setup wns %.1f ps), setup repair left out" [worst_slack -max]]
    return
  }
  if {"-setup" in $args} {
    lappend args {*}[setup_sizing_options]
  }
  if {"-hold" in $args} {
    lappend args {*}[hold_repair_options]
  }
  c0_repair_timing {*}$args
}
source $env(FLOW_DIR)/uoc_top/cts.tcl
