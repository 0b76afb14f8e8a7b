# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
# Taps stand 25 um apart in a row, well inside the 30 um that a cell may lie from a tap.
set tap_distance 25
set macro_row_halo 2

# power grid
set pdn_pin_layer M6
set pdn_mesh_layers {}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.65
set scan_chains 4

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 20
set clock_max_slew 45
set memory_clock_lead 50
# The plan asks for 10 ps or more at FF; the tree aims at 15 ps on its estimate.
set memory_clock_fast_lead 15
set memory_clock_hang_lead 100
set memory_clock_step 100
set memory_clock_first_wire 20
set clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_balance_tolerance 6
set memory_clock_buffer BUFx16f_ASAP7_75t_R
set hold_margin 10

# routing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
