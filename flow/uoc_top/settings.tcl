# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
# Taps stand 25 um apart in a row, well inside the 30 um that a cell may lie from a tap.
set tap_distance 25
set macro_row_halo 2

# power grid
set pdn_pin_layer M9
set pdn_mesh_layers {M7 M8 M9}
set pdn_mesh_pitch 21.6

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set scan_chains 4

# scan reorder
set scan_slice 5.0
# units whose flops are stitched by leaf of the clock tree
set scan_leaf_units {u_ops_queue}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 20
set clock_max_slew 45
set clock_cluster_diameter 50
set clock_tap_regions {slot_control}
set clock_trunk_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_step 100
set clock_max_wire 100
set clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_balance_tolerance 6
set partition_clock_buffer BUFx12f_ASAP7_75t_R
set clock_hang_lead 80
set hold_margin 10
# Regions that the tree stage's scan enable buffers join when all their loads lie there
# (flow/uoc_top/cts.tcl). With every region joined and each buffer moved to its loads' centre,
# 209 of them went into the fill stage's strip and 140 into the pair and lookup regions at the
# spine's ends, and detailed routing then left 59 markers at the hub, against 1 with none joined.
set cts_join_regions {ops_queue}
# Delay cells for the hold repair alone: most of the top's hold buffers pad scan links between
# the ops queue's gated entries, and with buffers alone they took 10.6% of its cell area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
