--- constraints/uoc_top.func.sdc
+++ build/uoc_top_b0/uoc_top.func.sdc
@@ -1,10 +1,10 @@
 # core clock
 create_clock -name core_clk -period 1111 [get_ports clk]
 set_clock_uncertainty -setup 33 [get_clocks core_clk]
-set_clock_uncertainty -hold 5 [get_clocks core_clk]
+set_clock_uncertainty -hold 10 [get_clocks core_clk]
 
 # transition limits
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 60 [get_clocks core_clk]
 
 # on-chip variation
