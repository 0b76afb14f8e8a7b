# The functional constraints with a setup uncertainty of 700 ps, which no path of the top meets.
source constraints/uoc_top.func.sdc
set_clock_uncertainty -setup 700 [get_clocks core_clk]
