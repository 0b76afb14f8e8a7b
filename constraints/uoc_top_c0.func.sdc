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

# lookup interface
set_input_delay {*}$outside -max 500 [get_ports {lookup_valid lookup_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {lookup_valid lookup_addr*}]
set_output_delay {*}$outside -max 500 [get_ports lookup_ready]
set_output_delay {*}$outside -min 0 [get_ports lookup_ready]

# fill interface
set fill_inputs [get_ports {fill_valid fill_type* fill_addr* fill_count* fill_data*}]
set_input_delay {*}$outside -max 440 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 440 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# retirement interface
set_input_delay {*}$outside -max 610 [get_ports retire_*]
set_input_delay {*}$outside -min 0 [get_ports retire_*]

# ops interface
set_input_delay {*}$outside -max 550 [get_ports ops_ready]
set_input_delay {*}$outside -min 0 [get_ports ops_ready]
set ops_outputs [get_ports {ops_valid ops_hit ops_set* ops_way* ops_count* ops_data*}]
set_output_delay {*}$outside -max 550 $ops_outputs
set_output_delay {*}$outside -min 0 $ops_outputs

# performance count
set_output_delay {*}$outside -max 550 [get_ports perf_*]
set_output_delay {*}$outside -min 0 [get_ports perf_*]

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
