# synthesis
TOP := uoc_bank
RTL_FILES := rtl/uoc_pkg.sv rtl/uoc_clock_gate.sv $(sort $(wildcard rtl/uoc_sram_*.sv)) \
  rtl/uoc_write_buffer.sv $(sort $(wildcard rtl/uoc_bank*.sv))
BLACKBOXES :=
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
