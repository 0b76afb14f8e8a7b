# B0 stepping
# The B0 ECO starts from a level's routed A0 layout, build/LEVEL/final.odb, which it only reads,
# and writes everything to build/LEVEL_b0: the patched constraints, the ECO database, the final
# database, netlist, parasitics, GDS and views. The top is timed on the B0 partitions' views.
B0_DIR := build/$(LEVEL)_b0
B0_SDC := $(B0_DIR)/$(LEVEL).func.sdc
B0_SHIFT_SDC := $(B0_DIR)/$(LEVEL).shift.sdc
B0_PARTITION_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)_b0/final_views/$(partition).lef)
B0_PARTITION_LIBS := $(foreach partition,$(PARTITIONS),$(foreach corner,$(FINAL_VIEW_CORNERS),build/$(partition)_b0/final_views/$(partition)_$(corner).lib))
B0_PARTITION_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)_b0/final.gds)
B0_GDS_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(B0_PARTITION_GDS)

.PHONY: eco_b0 final_b0 check_eco_b0
eco_b0: final_b0
	$(b0_change_check)

final_b0: $(B0_DIR)/final.gds $(B0_DIR)/final_views/$(TOP).lef

# constraints
# The B0 limits are a patch on each A0 file, and a copy is written again only when its content
# changes. The patch goes to standard output, since patch writes no file through the link that
# build is.
$(B0_DIR)/%.sdc: FORCE
	@mkdir -p $(@D)
	@patch -s -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The B0 partitions come first at the top, each from its own make with every level setting named.
$(B0_PARTITION_LEFS) $(B0_PARTITION_LIBS) $(B0_PARTITION_GDS): FORCE
	$(MAKE) LEVEL=$(patsubst %_b0,%,$(word 2,$(subst /, ,$@))) LEVEL_DIR=build/$(patsubst %_b0,%,$(word 2,$(subst /, ,$@))) \
	  B0_DIR=build/$(word 2,$(subst /, ,$@)) \
	  FLOORPLAN_TCL=flow/$(patsubst %_b0,%,$(word 2,$(subst /, ,$@)))/floorplan.tcl \
	  SDC=constraints/$(patsubst %_b0,%,$(word 2,$(subst /, ,$@))).func.sdc final_b0

# ECO
$(B0_DIR)/8_eco.md5: $(B0_SDC) $(B0_SHIFT_SDC) $(B0_PARTITION_LEFS) $(B0_PARTITION_LIBS) FORCE
	$(call stamp,$(LEVEL_DIR)/final.odb $(B0_SDC) $(B0_SHIFT_SDC) flow/common/eco_b0.tcl flow/common/checks.tcl $(PNR_OPTIONS) $(EXTRACT_FILES) flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/eco_b0_settings.tcl $(B0_PARTITION_LIBS),$(STD_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(B0_DIR)/8_eco.odb: $(B0_DIR)/8_eco.md5
	@mkdir -p $(B0_DIR)/reports $(B0_DIR)/logs
	@rm -f $@ $(B0_DIR)/8_eco.def
	B0_DIR=$(B0_DIR) B0_SDC=$(B0_SDC) B0_SHIFT_SDC=$(B0_SHIFT_SDC) \
	  PARTITION_LEFS="$(B0_PARTITION_LEFS)" PARTITION_LIBS="$(filter %_SS.lib,$(B0_PARTITION_LIBS))" \
	  $(PNR_RUN) -log $(B0_DIR)/logs/8_eco.log flow/common/eco_b0.tcl > /dev/null 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/8_eco.log; rm -f $(B0_DIR)/8_eco.def; exit 1; }
	@! grep -E $(PNR_LOG_FAULTS) $(B0_DIR)/logs/8_eco.log || { rm -f $@ $(B0_DIR)/8_eco.def; exit 1; }

# final database, netlist, parasitics and GDS, by the A0 scripts run in the B0 folder
$(B0_DIR)/final.md5: $(B0_DIR)/8_eco.odb $(B0_PARTITION_LEFS) $(B0_PARTITION_GDS) FORCE
	$(call stamp,$(B0_DIR)/8_eco.odb $(call stage_script,final) flow/common/gds.py $(EXTRACT_FILES) $(B0_PARTITION_LEFS) $(B0_PARTITION_GDS),$(B0_GDS_FILES) $(GDS_EMPTY))

$(B0_DIR)/final.gds: $(B0_DIR)/final.md5
	@rm -f $@ $(B0_DIR)/final.odb $(B0_DIR)/final.def
	LEVEL_DIR=$(B0_DIR) PARTITION_LEFS="$(B0_PARTITION_LEFS)" $(PNR_RUN) -log $(B0_DIR)/logs/final.log $(call stage_script,final) > /dev/null 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/final.log; exit 1; }
	$(PYTHON_EXE) flow/common/gds.py $(B0_DIR)/final.def $@ $(TOP) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(B0_PARTITION_LEFS) -- $(B0_GDS_FILES) --empty '$(GDS_EMPTY)' \
	  > $(B0_DIR)/logs/gds.log 2>&1 || { tail -20 $(B0_DIR)/logs/gds.log; exit 1; }

# views, one session a corner, from the B0 constraints without the input drivers
define b0_view_run
	VIEW_CORNER=$(1) VIEW_SDC=$(B0_DIR)/views/view.sdc VIEW_LEF=$(if $(filter SS,$(1)),1,0) \
	  VIEW_DB=$(B0_DIR)/final.odb VIEW_DIR=$(B0_DIR)/final_views VIEW_ROUTED=1 \
	  VIEW_LIBS="$(foreach vt,$(VTS),$(call vt_libs,$(vt),$(1)))" \
	  $(PNR_RUN) -log $(B0_DIR)/logs/views_final_views_$(1).log flow/common/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/views_final_views_$(1).log; exit 1; }

endef

$(B0_DIR)/final_views.md5: $(B0_DIR)/final.gds $(B0_SDC) FORCE
	$(call stamp,$(B0_DIR)/final.md5 $(B0_SDC) flow/common/views.tcl $(EXTRACT_FILES))

$(B0_DIR)/final_views/$(TOP).lef: $(B0_DIR)/final_views.md5
	@mkdir -p $(B0_DIR)/views
	grep -v set_driving_cell $(B0_SDC) > $(B0_DIR)/views/view.sdc
	$(foreach corner,$(FINAL_VIEW_CORNERS),$(call b0_view_run,$(corner)))

# The B0 layout against the A0 one: instances added, resized, moved and removed.
define b0_change_check
	@$(CHECK_RUN) eco_changes $(B0_DIR)/logs/eco_changes.log \
	  python3 scripts/check_eco_changes.py $(LEVEL_DIR)/final.def $(B0_DIR)/final.def
endef

check_eco_b0:
	$(b0_change_check)

# The B0 netlist against the A0 one, register by register, scan paths included; memories and
# partitions are compared at their pins.
.PHONY: equivalence_b0 equivalence_b0_case check-cases-equivalence-b0
equivalence_b0: $(B0_DIR)/final.gds
	@$(CHECK_RUN) equivalence_b0 $(B0_DIR)/logs/equivalence_a0.log $(EQ_NETLISTS_SCRIPT) $(LEVEL_DIR)/final.v \
	  $(B0_DIR)/final.v $$(realpath $(B0_DIR))/equivalence_a0 $(filter %_SS.lib,$(B0_PARTITION_LIBS))

# The bank's B0 netlist with one AND gate made an OR must fail.
check-cases-equivalence-b0:
	@mkdir -p build/work_checks/cases
	@sed -f tests/cases/checks/b0_and_to_or.sed build/uoc_bank_b0/final.v > build/work_checks/cases/b0_and_to_or.v
	@$(MAKE) -s --no-print-directory LEVEL=uoc_bank equivalence_b0_case
equivalence_b0_case:
	@$(CHECK_RUN) --fail --naming "is not equal" equivalence_b0 build/work_checks/cases/b0_and_to_or.log \
	  $(EQ_NETLISTS_SCRIPT) $(LEVEL_DIR)/final.v build/work_checks/cases/b0_and_to_or.v \
	  $$(realpath build/work_checks)/cases/equivalence_b0_and_to_or
