# Stepping C0: hold uncertainty 10 ps and 90 ps on data nets, designed in from synthesis on.
# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only: their own delays get 10%, early and late, in place of the 5% on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# This mode times the chains alone, so the scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port
set shift_inputs [get_ports {lookup_* fill_* cfg_* upd_valid upd_set* upd_way* upd_delta* rst_n scan_in*}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set shift_outputs [get_ports {resp_* upd_credit scan_out*}]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
