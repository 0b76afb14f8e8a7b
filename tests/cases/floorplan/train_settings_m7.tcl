set macro_row_halo 2
set signal_layers M2-M7
set clock_layers M4-M6
