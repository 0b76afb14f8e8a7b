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
set place_density 0.70
set scan_chains 4
