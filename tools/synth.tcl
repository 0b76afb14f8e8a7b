set top $env(TOP)
set out_dir $env(LEVEL_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $env(THREADS)

# libraries
foreach lib $env(STD_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)

# Registers are kept by name, never joined or stored inverted, so the sign-off's register
# check and the equivalence proof can pair every one of them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach box $env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_slang -top $top {*}$env(RTL_FILES)
link_design $top

# The instantiated clock gates are kept even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $env(SDC)

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# reports
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 -format full > $report_dir/synth_paths.rpt
report_wns > $report_dir/synth_timing.rpt
report_tns >> $report_dir/synth_timing.rpt
report_results > $report_dir/synth_results.rpt
