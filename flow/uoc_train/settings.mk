# synthesis
TOP := uoc_train
RTL_FILES := rtl/uoc_pkg.sv rtl/uoc_clock_gate.sv rtl/uoc_line_table.sv $(sort $(wildcard rtl/uoc_train*.sv))
BLACKBOXES :=
MACROS :=
