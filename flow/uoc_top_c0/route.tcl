# C0 routing of the top: the C0 stage, with the hold misses on global routes repaired before the
# setup repair there. On the routes FF hold read -20.6 ps (scan links into the south pair's
# registers) and SS setup -176.6 ps; the setup repair reached -1.0 ps and was then taken back
# whole for the hold slack that it cost, leaving the route at -176.6 ps. With hold repaired first
# it kept its work: SS setup +5.5 ps, FF hold +6.3 ps. repair_timing is wrapped for the stage's
# run.
rename repair_timing c0_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    hold_cells_free
    c0_repair_timing -hold -hold_margin $::hold_margin {*}[hold_repair_options]
    hold_cells_barred
  }
  c0_repair_timing {*}$args
}
source $env(FLOW_DIR)/c0/route.tcl
