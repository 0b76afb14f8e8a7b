--- constraints/uoc_bank.shift.sdc
+++ build/uoc_bank_b0/uoc_bank.shift.sdc
@@ -1,10 +1,10 @@
 # scan clock
 create_clock -name scan_clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 33 [get_clocks scan_clk]
-set_clock_uncertainty -hold 5 [get_clocks scan_clk]
+set_clock_uncertainty -hold 10 [get_clocks scan_clk]
 
 # transition limits
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 60 [get_clocks scan_clk]
 
 # on-chip variation
