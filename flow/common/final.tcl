read_db $env(LEVEL_DIR)/8_eco.odb
set block [ord::get_db_block]
set report_dir $env(LEVEL_DIR)/reports

write_db $env(LEVEL_DIR)/final.odb
write_def $env(LEVEL_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $env(LEVEL_DIR)/final.v

# parasitics for the hand-off and flat timing
source $env(FLOW_DIR)/common/parasitics.tcl
extract_layout $env(LEVEL_DIR)/final.spef 0

# cells and utilization
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fill
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isBlock]} {
    incr cells
  }
}
set summary [open $report_dir/final_cells.rpt w]
puts $summary "cells $cells (taps, fill and macros left out)"
puts $summary "fill $fill"
puts $summary [report_design_area]
close $summary
report_design_area > $report_dir/final_area.rpt
puts "final: $cells cells, $fill fill cells"
