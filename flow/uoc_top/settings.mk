# synthesis
# The partitions are read for their ports alone and stay black boxes.
TOP := uoc_top
PARTITIONS := uoc_bank uoc_train
RTL_FILES := rtl/uoc_pkg.sv rtl/uoc_clock_gate.sv $(sort $(wildcard rtl/uoc_sram_*.sv)) \
  rtl/uoc_write_buffer.sv $(sort $(wildcard rtl/uoc_bank*.sv)) rtl/uoc_line_table.sv \
  $(sort $(wildcard rtl/uoc_train*.sv)) $(sort $(wildcard rtl/uoc_top*.sv))
BLACKBOXES := $(PARTITIONS)
MACROS :=

# final
# The top's layout holds its partitions' routed layouts, which the merge reads after the kit's
# cells, so the top's GDS is complete. Without the override the make's own list of the kit's
# files would replace this one.
override GDS_FILES = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach partition,$(PARTITIONS),build/$(partition)/final.gds)
