LEVEL ?= uoc_bank
LEVELS := uoc_bank uoc_train uoc_top
THREADS ?= 4

include tools/tools.mk
include flow/$(LEVEL)/settings.mk

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := R L
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
  $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(1)VT_$(2)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz
STD_LIBS := $(foreach vt,$(VTS),$(call vt_libs,$(vt),SS))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, and the flops with a low-active clock, a set or clear, and the
# latches have none that the scan swap uses, so synthesis and repair never pick them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

LEVEL_DIR := build/$(LEVEL)
SDC := constraints/$(LEVEL).func.sdc
FLOORPLAN_TCL ?= flow/$(LEVEL)/floorplan.tcl
FLOW_DIR := flow

export LEVEL TOP THREADS PLATFORM_DIR STD_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export LEVEL_DIR SDC FLOORPLAN_TCL FLOW_DIR RTL_FILES BLACKBOXES

# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when
# they change, so a stage is redone on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn scan place early eqcheck check_floorplan test versions clean FORCE
all: place

synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
pdn: $(LEVEL_DIR)/3_pdn.odb
scan: $(LEVEL_DIR)/4_scan.odb
place: $(LEVEL_DIR)/5_place.odb

# synthesis
$(LEVEL_DIR)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl flow/$(LEVEL)/settings.mk,$(STD_LIBS) $(MACRO_LIBS) $(DONT_USE) $(BLACKBOXES))

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/synth.md5
	@mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	$(SYNTH_RUN) > $(LEVEL_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(LEVEL_DIR)/logs/1_synth.log; exit 1; }

# layout stages
$(LEVEL_DIR)/2_floorplan.md5: $(LEVEL_DIR)/synth.v FORCE
	$(call stamp,$(LEVEL_DIR)/synth.v $(SDC) $(FLOORPLAN_TCL) flow/common/floorplan.tcl flow/common/read_libraries.tcl flow/$(LEVEL)/settings.tcl,$(CELL_LEFS) $(MACRO_LEFS))

$(LEVEL_DIR)/3_pdn.md5: $(LEVEL_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(LEVEL_DIR)/2_floorplan.odb flow/common/pdn.tcl flow/$(LEVEL)/settings.tcl)

$(LEVEL_DIR)/4_scan.md5: $(LEVEL_DIR)/3_pdn.odb FORCE
	$(call stamp,$(LEVEL_DIR)/3_pdn.odb flow/common/scan.tcl flow/$(LEVEL)/settings.tcl)

$(LEVEL_DIR)/5_place.md5: $(LEVEL_DIR)/4_scan.odb FORCE
	$(call stamp,$(LEVEL_DIR)/4_scan.odb $(SDC) flow/common/place.tcl flow/common/stitch.tcl flow/$(LEVEL)/settings.tcl)

$(LEVEL_DIR)/%.odb: $(LEVEL_DIR)/%.md5
	@mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	$(PNR_RUN) -log $(LEVEL_DIR)/logs/$*.log flow/common/$(word 2,$(subst _, ,$*)).tcl > /dev/null 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/$*.log; exit 1; }
	@! grep -E $(PNR_LOG_FAULTS) $(LEVEL_DIR)/logs/$*.log

# equivalence of the placed netlist with the source
REAL_LEVEL_DIR = $(realpath build)/$(LEVEL)
eqcheck: $(LEVEL_DIR)/5_place.odb
	NETLIST=$(LEVEL_DIR)/5_place_function.v $(PNR_RUN) -log $(LEVEL_DIR)/logs/netlist.log flow/common/netlist.tcl > /dev/null
	$(EQ_RUN_SCRIPT) $(LEVEL_DIR)/5_place_function.v $(REAL_LEVEL_DIR)/eqcheck

# constraints and taps on every level, placed where it has been placed
early:
	@for level in $(LEVELS); do \
	  design=build/$$level/5_place.def; \
	  [ -f $$design ] || design=build/$$level/synth.v; \
	  echo "early: $$level on $$design"; \
	  signoff run signoff/$$level.toml --early $$design || exit 1; \
	done

# what CI runs: the design's own checks, the bank through placement with its equivalence,
# every level's constraints, and the floorplan targets
test:
	signoff run signoff/uoc_top.toml --only lock,design,bench
	$(MAKE) LEVEL=uoc_bank place eqcheck
	$(MAKE) LEVEL=uoc_train synth
	$(MAKE) LEVEL=uoc_top synth
	$(MAKE) early
	$(MAKE) LEVEL=uoc_bank check_floorplan

# floorplan and scan targets on the placed level
check_floorplan: $(LEVEL_DIR)/5_place.odb
	CHECK_DEF=$(LEVEL_DIR)/5_place.def $(PNR_RUN) -log $(LEVEL_DIR)/logs/check_floorplan.log \
	  flow/check_floorplan.tcl > /dev/null 2>&1 || { tail -30 $(LEVEL_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|ok|check_floorplan)' $(LEVEL_DIR)/logs/check_floorplan.log

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(LEVEL_DIR)
