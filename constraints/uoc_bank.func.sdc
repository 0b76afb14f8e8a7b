# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only: their own delays get 10%, early and late, in place of the 5% on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan shift is a mode of its own, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Inputs arrive from one top register stage and the top's wires, so 450 ps of the period is
# spent outside and the bank takes each of them into a register at its edge.
set bank_inputs [get_ports {lookup_* fill_* cfg_* upd_valid upd_set* upd_way* upd_delta* rst_n}]
set_input_delay {*}$outside -max 450 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# Outputs leave registers and cross the spine to a top register, which leaves the top 500 ps.
set bank_outputs [get_ports {resp_* upd_credit}]
set_output_delay {*}$outside -max 500 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# scan ports
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
