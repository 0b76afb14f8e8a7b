# synthesis
# The partitions are read for their ports alone and stay black boxes.
TOP := uoc_top
PARTITIONS := uoc_bank uoc_train
RTL_FILES := rtl/uoc_pkg.sv rtl/uoc_clock_gate.sv $(sort $(wildcard rtl/uoc_sram_*.sv)) \
  rtl/uoc_write_buffer.sv $(sort $(wildcard rtl/uoc_bank*.sv)) rtl/uoc_line_table.sv \
  $(sort $(wildcard rtl/uoc_train*.sv)) $(sort $(wildcard rtl/uoc_top*.sv))
BLACKBOXES := $(PARTITIONS)
MACROS :=
