# Stepping C0: hold uncertainty 10 ps and 90 ps on data nets, designed in from synthesis on.
# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan shift is a mode of its own, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Records pass straight from the top's retirement ports, so they arrive with the top's own
# 610 ps budget plus about 150 ps of wire from the south edge, and are registered at once.
set_input_delay {*}$outside -max 760 [get_ports upd_record*]
set_input_delay {*}$outside -min 0 [get_ports upd_record*]

# Credits and the training enable leave top registers, and the reset a top register too.
set train_inputs [get_ports {upd_credit* cfg_* rst_n}]
set_input_delay {*}$outside -max 450 $train_inputs
set_input_delay {*}$outside -min 0 $train_inputs

# Updates go to one top register stage at the channel mouths.
set update_outputs [get_ports {upd_valid* upd_set* upd_way* upd_delta*}]
set_output_delay {*}$outside -max 500 $update_outputs
set_output_delay {*}$outside -min 0 $update_outputs

# The drop count goes straight to the top's port, which takes 550 ps of its own, so 650 ps
# leaves 100 ps for the top's wire.
set_output_delay {*}$outside -max 650 [get_ports perf_*]
set_output_delay {*}$outside -min 0 [get_ports perf_*]

# scan ports
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
