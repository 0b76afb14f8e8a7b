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
