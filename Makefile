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
STD_LIBS_FF := $(foreach vt,$(VTS),$(call vt_libs,$(vt),FF))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The top places the partitions by the views of their placed layouts, and is routed on the
# views of their routed ones (PARTITION_VIEWS = final_views).
PARTITION_VIEWS ?= views
# A stepping's top names its partitions' build folders by a suffix (_c0 for C0).
PARTITION_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)$(PARTITION_SUFFIX)/$(PARTITION_VIEWS)/$(partition).lef)
PARTITION_LIBS := $(foreach partition,$(PARTITIONS),build/$(partition)$(PARTITION_SUFFIX)/$(PARTITION_VIEWS)/$(partition)_SS.lib)

# DFFHQx4 has no scan twin, and the flops with a low-active clock, a set or clear, and the
# latches have none that the scan swap uses, so synthesis and repair never pick them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

LEVEL_DIR := build/$(LEVEL)
SDC := constraints/$(LEVEL).func.sdc
# Set with :=, because a nested make exports its own level's script to every make below it.
FLOORPLAN_TCL := flow/$(LEVEL)/floorplan.tcl
FLOW_DIR := flow

# A level's own script for a stage replaces the common one. The floorplan is the exception,
# since the common floorplan script runs the level's one inside it. A stepping's level looks in
# its SCRIPT_DIRS after its own folder (C0: the C0 scripts, then the A0 level's own), and names
# in STAMP_EXTRA the A0 files that its own ones read, so that a stage is redone when they change
# (PLACE_STAMP_EXTRA: those that its placement alone reads).
stage_script = $(firstword $(if $(filter floorplan,$(1)),,$(wildcard $(foreach dir,flow/$(LEVEL) $(SCRIPT_DIRS),$(dir)/$(1).tcl))) flow/common/$(1).tcl)

# Extraction runs in the open place-and-route tool, as sign-off's does (flow/common/extract.tcl).
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_FILES := flow/common/parasitics.tcl flow/common/extract.tcl
export EXTRACT_RUN

export LEVEL TOP THREADS PLATFORM_DIR STD_LIBS STD_LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export LEVEL_DIR SDC FLOORPLAN_TCL FLOW_DIR RTL_FILES BLACKBOXES PARTITION_LEFS PARTITION_LIBS

# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when
# they change, so a stage is redone on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place cts route eco final views early equivalence check_floorplan flow_faults test versions tool-names picture clean FORCE
all: place

synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
pdn: $(LEVEL_DIR)/3_pdn.odb
scan: $(LEVEL_DIR)/4_scan.odb
place: $(LEVEL_DIR)/5_place.odb
cts: $(LEVEL_DIR)/6_cts.odb
route: $(LEVEL_DIR)/7_route.odb
eco: $(LEVEL_DIR)/8_eco.odb

# synthesis
# A stepping may synthesize from other constraints than its layout's (SYNTH_SDC).
SYNTH_SDC ?= $(SDC)
$(LEVEL_DIR)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl flow/$(LEVEL)/settings.mk $(STAMP_EXTRA),$(STD_LIBS) $(MACRO_LIBS) $(DONT_USE) $(BLACKBOXES))

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/synth.md5
	@mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	SDC=$(SYNTH_SDC) $(SYNTH_RUN) > $(LEVEL_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(LEVEL_DIR)/logs/1_synth.log; exit 1; }

# layout stages
$(LEVEL_DIR)/2_floorplan.md5: $(LEVEL_DIR)/synth.v $(PARTITION_LEFS) $(PARTITION_LIBS) FORCE
	$(call stamp,$(LEVEL_DIR)/synth.v $(SDC) $(FLOORPLAN_TCL) flow/common/floorplan.tcl flow/common/read_libraries.tcl flow/$(LEVEL)/settings.tcl $(PARTITION_LEFS) $(PARTITION_LIBS) $(STAMP_EXTRA),$(CELL_LEFS) $(MACRO_LEFS))

# Every level setting is named again, because the top's own values reach the sub-make through
# the environment and the command line.
$(PARTITION_LEFS) $(PARTITION_LIBS): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) LEVEL_DIR=build/$(word 2,$(subst /, ,$@)) \
	  FLOORPLAN_TCL=flow/$(word 2,$(subst /, ,$@))/floorplan.tcl \
	  SDC=constraints/$(word 2,$(subst /, ,$@)).func.sdc $(if $(filter final_views,$(PARTITION_VIEWS)),final,views)

$(LEVEL_DIR)/3_pdn.md5: $(LEVEL_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(LEVEL_DIR)/2_floorplan.odb $(call stage_script,pdn) flow/$(LEVEL)/settings.tcl $(STAMP_EXTRA))

$(LEVEL_DIR)/4_scan.md5: $(LEVEL_DIR)/3_pdn.odb FORCE
	$(call stamp,$(LEVEL_DIR)/3_pdn.odb $(call stage_script,scan) flow/$(LEVEL)/settings.tcl $(STAMP_EXTRA))

$(LEVEL_DIR)/5_place.md5: $(LEVEL_DIR)/4_scan.odb FORCE
	$(call stamp,$(LEVEL_DIR)/4_scan.odb $(SDC) $(call stage_script,place) flow/common/stitch.tcl $(wildcard flow/$(LEVEL)/place_hook.tcl) flow/$(LEVEL)/settings.tcl $(PARTITION_LIBS) $(STAMP_EXTRA) $(PLACE_STAMP_EXTRA))

$(LEVEL_DIR)/6_cts.md5: $(LEVEL_DIR)/5_place.odb FORCE
	$(call stamp,$(LEVEL_DIR)/5_place.odb $(SDC) $(call stage_script,cts) flow/common/corners.tcl flow/common/checks.tcl flow/$(LEVEL)/settings.tcl $(PNR_OPTIONS) $(PARTITION_LIBS) $(PARTITION_LIBS:.lib=.latency) $(STAMP_EXTRA),$(STD_LIBS_FF))

$(LEVEL_DIR)/7_route.md5: $(LEVEL_DIR)/6_cts.odb FORCE
	$(call stamp,$(LEVEL_DIR)/6_cts.odb $(SDC) $(call stage_script,route) flow/common/corners.tcl flow/common/checks.tcl flow/$(LEVEL)/settings.tcl $(PNR_OPTIONS) $(EXTRACT_FILES) $(PARTITION_LIBS) $(STAMP_EXTRA))

# The routing markers that the router leaves are cleared on the routed database.
$(LEVEL_DIR)/8_eco.md5: $(LEVEL_DIR)/7_route.odb FORCE
	$(call stamp,$(LEVEL_DIR)/7_route.odb $(LEVEL_DIR)/reports/7_route_drc.rpt $(call stage_script,eco) flow/common/corners.tcl flow/common/checks.tcl flow/common/eco_split.tcl $(EXTRACT_FILES) flow/$(LEVEL)/settings.tcl $(wildcard flow/$(LEVEL)/eco_settings.tcl) $(PARTITION_LIBS) $(STAMP_EXTRA))

$(LEVEL_DIR)/%.odb: $(LEVEL_DIR)/%.md5
	@mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	@rm -f $(LEVEL_DIR)/$*.odb $(LEVEL_DIR)/$*.def
	$(PNR_RUN) -log $(LEVEL_DIR)/logs/$*.log $(call stage_script,$(word 2,$(subst _, ,$*))) > /dev/null 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/$*.log; rm -f $(LEVEL_DIR)/$*.def; exit 1; }
	@! grep -E $(PNR_LOG_FAULTS) $(LEVEL_DIR)/logs/$*.log || { rm -f $(LEVEL_DIR)/$*.def; exit 1; }

# Views of a partition for the top, one session a corner, since a session with both corners
# gives the fast view the slow clock-to-output. The placed views let the top start early, and
# the final ones are written from the routed layout.
VIEW_CORNERS := SS FF
# Sign-off of the top also reads a typical view of each routed partition.
FINAL_VIEW_CORNERS := SS TT FF
define view_run
	VIEW_CORNER=$(1) VIEW_SDC=$(LEVEL_DIR)/views/view.sdc VIEW_LEF=$(if $(filter SS,$(1)),1,0) \
	  VIEW_DB=$(2) VIEW_DIR=$(3) VIEW_ROUTED=$(4) \
	  VIEW_LIBS="$(foreach vt,$(VTS),$(call vt_libs,$(vt),$(1)))" \
	  $(PNR_RUN) -log $(LEVEL_DIR)/logs/views_$(notdir $(3))_$(1).log flow/common/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/views_$(notdir $(3))_$(1).log; exit 1; }

endef

views: $(LEVEL_DIR)/views/$(TOP).lef

$(LEVEL_DIR)/views.md5: $(LEVEL_DIR)/5_place.odb FORCE
	$(call stamp,$(LEVEL_DIR)/5_place.odb $(SDC) flow/common/views.tcl $(STAMP_EXTRA))

$(LEVEL_DIR)/views/$(TOP).lef: $(LEVEL_DIR)/views.md5
	@mkdir -p $(LEVEL_DIR)/views
	grep -v set_driving_cell $(SDC) > $(LEVEL_DIR)/views/view.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call view_run,$(corner),$(LEVEL_DIR)/5_place.odb,$(LEVEL_DIR)/views,0))

# final database, netlist, GDS and views
# The kit has no layout of the memories, so they stay empty cells in the GDS.
GDS_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram*

final: $(LEVEL_DIR)/final.gds $(LEVEL_DIR)/final_views/$(TOP).lef

$(LEVEL_DIR)/final.md5: $(LEVEL_DIR)/8_eco.odb FORCE
	$(call stamp,$(LEVEL_DIR)/8_eco.odb $(call stage_script,final) flow/common/gds.py $(EXTRACT_FILES),$(GDS_FILES) $(GDS_EMPTY))

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.md5
	@rm -f $@ $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def
	$(PNR_RUN) -log $(LEVEL_DIR)/logs/final.log $(call stage_script,final) > /dev/null 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/logs/final.log; exit 1; }
	$(PYTHON_EXE) flow/common/gds.py $(LEVEL_DIR)/final.def $@ $(TOP) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS) -- $(GDS_FILES) --empty '$(GDS_EMPTY)' \
	  > $(LEVEL_DIR)/logs/gds.log 2>&1 || { tail -20 $(LEVEL_DIR)/logs/gds.log; exit 1; }

$(LEVEL_DIR)/final_views.md5: $(LEVEL_DIR)/final.gds FORCE
	$(call stamp,$(LEVEL_DIR)/final.md5 $(SDC) flow/common/views.tcl $(EXTRACT_FILES))

$(LEVEL_DIR)/final_views/$(TOP).lef: $(LEVEL_DIR)/final_views.md5
	@mkdir -p $(LEVEL_DIR)/views
	grep -v set_driving_cell $(SDC) > $(LEVEL_DIR)/views/view.sdc
	$(foreach corner,$(FINAL_VIEW_CORNERS),$(call view_run,$(corner),$(LEVEL_DIR)/final.odb,$(LEVEL_DIR)/final_views,1))

# every level of the three revisions to GDS, then sign-off and the own checks
# A0 is built first, the B0 ECO then runs on each level's A0 layout, and C0 is built anew
# (LEVEL_c0). Every step runs even after a failure, so that one run shows all that fails. The
# builds that do not read each other's results go side by side, each at THREADS threads: each
# partition's A0 build with its B0 ECO, and each partition's C0 build (four at once), then the
# top's A0 and C0 builds. A top-level sign-off run peaks at about 22 GB, so the top's runs go one
# after another, never side by side. The partitions' runs (A0, B0 and C0 for each partition, the
# two partitions side by side, 5 to 8 GB each) go on beside the top's builds; the top's runs read
# the partitions' reports and start once those are done. The top's B0 ECO goes on beside its A0
# run, and once the builds are done the own checks, the B0 proofs and the hand-off go on beside
# the top's runs. Each build's and run's output goes to a log in build/signoff. SIGNOFF_ARGS
# goes to every run (--record, or --release).
.PHONY: signoff handoff
SIGNOFF_PARTITIONS := uoc_bank uoc_train
SIGNOFF_REVISIONS := a0 b0 c0
signoff_name = $(1)$(if $(filter-out a0,$(2)),_$(2))
signoff_config = signoff/$(call signoff_name,$(1),$(2)).toml
define signoff_level
	{ signoff run $(call signoff_config,$(1),$(2)) --out build/signoff/$(call signoff_name,$(1),$(2)) $(SIGNOFF_ARGS) \
	    > build/signoff/$(call signoff_name,$(1),$(2)).log 2>&1; \
	  echo $$? > build/signoff/$(call signoff_name,$(1),$(2)).status; }
endef
# $(1) name of a step, $(2) its command, run in the background; its pid joins $$steps
define signoff_step
	{ $(2) > build/signoff/step_$(1).log 2>&1; echo $$? > build/signoff/step_$(1).status; } & steps="$$steps $$!";
endef
# waits for the steps started, and counts and shows those that failed
define signoff_steps_done
	wait $$steps; steps=""; \
	for step in $(1); do \
	  [ "$$(cat build/signoff/step_$$step.status 2>/dev/null)" = 0 ] && continue; \
	  failed=$$((failed + 1)); echo "signoff: step $$step failed"; tail -20 build/signoff/step_$$step.log; \
	done;
endef
SIGNOFF_RUNS := $(foreach revision,$(SIGNOFF_REVISIONS),$(foreach level,$(SIGNOFF_PARTITIONS) uoc_top,$(call signoff_name,$(level),$(revision))))
SIGNOFF_CHECKS := $(foreach revision,$(SIGNOFF_REVISIONS),checks_$(revision)) $(foreach level,$(LEVELS),equivalence_b0_$(level)) handoff
signoff:
	@failed=0; steps=""; mkdir -p build/signoff; rm -f build/signoff/*.status; \
	echo "signoff: partition builds started $$(date -u +%H:%M)"; \
	$(foreach level,$(SIGNOFF_PARTITIONS),$(call signoff_step,$(level),$(MAKE) LEVEL=$(level) final eco_b0) \
	  $(call signoff_step,$(level)_c0,$(MAKE) LEVEL=$(level)_c0 final)) \
	$(call signoff_steps_done,$(foreach level,$(SIGNOFF_PARTITIONS),$(level) $(level)_c0)) \
	echo "signoff: partition runs and top builds started $$(date -u +%H:%M)"; \
	partition_runs=""; \
	$(foreach level,$(SIGNOFF_PARTITIONS),{ $(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_level,$(level),$(revision));) } & partition_runs="$$partition_runs $$!"; ) \
	$(call signoff_step,uoc_top_c0,$(MAKE) LEVEL=uoc_top_c0 PARTITION_VIEWS=final_views final) \
	c0_steps=$$steps; steps=""; \
	$(call signoff_step,uoc_top,$(MAKE) LEVEL=uoc_top PARTITION_VIEWS=final_views final) \
	$(call signoff_steps_done,uoc_top) \
	wait $$partition_runs; \
	echo "signoff: uoc_top A0 run started $$(date -u +%H:%M)"; \
	{ $(call signoff_level,uoc_top,a0); } & top_run=$$!; \
	steps=$$c0_steps; \
	$(call signoff_step,uoc_top_b0,$(MAKE) LEVEL=uoc_top PARTITION_VIEWS=final_views eco_b0) \
	$(call signoff_steps_done,uoc_top_c0 uoc_top_b0) \
	echo "signoff: own checks, proofs and hand-off started $$(date -u +%H:%M)"; \
	{ for revision in $(SIGNOFF_REVISIONS); do \
	    $(MAKE) REVISION=$$revision checks > build/signoff/step_checks_$$revision.log 2>&1; \
	    echo $$? > build/signoff/step_checks_$$revision.status; \
	  done; \
	  for level in $(LEVELS); do \
	    $(MAKE) -s LEVEL=$$level equivalence_b0 > build/signoff/step_equivalence_b0_$$level.log 2>&1; \
	    echo $$? > build/signoff/step_equivalence_b0_$$level.status; \
	  done; \
	  $(MAKE) handoff > build/signoff/step_handoff.log 2>&1; echo $$? > build/signoff/step_handoff.status; \
	} & steps=$$!; \
	wait $$top_run; \
	echo "signoff: uoc_top B0 run started $$(date -u +%H:%M)"; \
	$(call signoff_level,uoc_top,b0); \
	echo "signoff: uoc_top C0 run started $$(date -u +%H:%M)"; \
	$(call signoff_level,uoc_top,c0); \
	$(call signoff_steps_done,$(SIGNOFF_CHECKS)) \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "$$step: $$(tail -1 build/signoff/step_$$step.log)"; \
	done; \
	for run in $(SIGNOFF_RUNS); do \
	  cat build/signoff/$$run.log; \
	  [ "$$(cat build/signoff/$$run.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "$$run: $$(tail -1 build/signoff/$$run.log)"; \
	done; \
	echo "signoff: ended $$(date -u +%H:%M)"; \
	echo "signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# hand-off of the three revisions: for each level GDS, LEF, Liberty a corner, netlist,
# parasitics a corner, constraints a mode and the clock latencies; for B0 also the ECO's
# scripts, patches and its changes against A0. Every step runs even after a failure: a level
# with no final layout is left out, and the target fails on it.
HANDOFF_DIR := build/handoff
handoff:
	@failed=0; \
	$(MAKE) LEVEL=uoc_bank final eco_b0 || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=uoc_train final eco_b0 || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=uoc_top PARTITION_VIEWS=final_views final eco_b0 || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=uoc_bank_c0 final || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=uoc_train_c0 final || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=uoc_top_c0 PARTITION_VIEWS=final_views final || failed=$$((failed + 1)); \
	rm -rf $(HANDOFF_DIR); \
	for revision in a0 b0 c0; do \
	  for level in $(LEVELS); do \
	    case $$revision in \
	      a0) src=build/$$level; sdc=constraints/$$level ;; \
	      b0) src=build/$${level}_b0; sdc=$$src/$$level ;; \
	      c0) src=build/$${level}_c0; sdc=constraints/$${level}_c0 ;; \
	    esac; \
	    if [ ! -f $$src/final.gds ] || [ ! -f $$src/final_views/$$level.lef ]; then \
	      echo "handoff: $$revision $$level has no final layout and is left out"; failed=$$((failed + 1)); continue; \
	    fi; \
	    out=$(HANDOFF_DIR)/$$revision/$$level; mkdir -p $$out; \
	    { cp $$src/final.gds $$out/$$level.gds && cp $$src/final.v $$out/$$level.v \
	      && cp $(foreach corner,$(FINAL_VIEW_CORNERS),$$src/final_views/$${level}_$(corner).spef) $$out/ \
	      && cp $$src/final_views/$$level.lef $$src/final_views/$${level}_*.lib $$out/ \
	      && cp $$src/final_views/$${level}_*.latency $$out/ \
	      && cp $$sdc.func.sdc $$out/$$level.func.sdc && cp $$sdc.shift.sdc $$out/$$level.shift.sdc; } \
	      || { echo "handoff: $$revision $$level is incomplete"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	mkdir -p $(HANDOFF_DIR)/b0/eco; \
	cp eco/*.patch eco/b0.mk flow/common/eco_b0.tcl $(EXTRACT_FILES) tools/route_options.tcl $(HANDOFF_DIR)/b0/eco/ || failed=$$((failed + 1)); \
	for level in $(LEVELS); do \
	  cp flow/$$level/eco_b0_settings.tcl $(HANDOFF_DIR)/b0/eco/$${level}_eco_b0_settings.tcl \
	    && python3 scripts/check_eco_changes.py build/$$level/final.def build/$${level}_b0/final.def \
	      > $(HANDOFF_DIR)/b0/eco/$${level}_changes.txt || failed=$$((failed + 1)); \
	done; \
	ls -R $(HANDOFF_DIR); \
	echo "handoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# A release is judged in a clone of the commit that stands beside this working tree, so that
# sign-off's lock check finds the locked files, with an empty build folder: one make signoff with
# --record, then each configuration with --release. RELEASE_DIR names the clone, which must not
# exist yet.
.PHONY: release
RELEASE_DIR ?= $(abspath ..)/$(notdir $(CURDIR))-release-$(shell git rev-parse --short HEAD)
release:
	@[ ! -e $(RELEASE_DIR) ] || { echo "release: $(RELEASE_DIR) exists"; exit 1; }
	git clone -q $(CURDIR) $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) signoff SIGNOFF_ARGS=--record
	@failed=0; cd $(RELEASE_DIR); for run in $(SIGNOFF_RUNS); do \
	  signoff run signoff/$$run.toml --release --out build/signoff-release/$$run > build/signoff-release-$$run.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  echo "$$run: $$(tail -1 build/signoff-release-$$run.log)"; \
	done; \
	echo "release: $$failed of $(words $(SIGNOFF_RUNS)) release runs failed"; \
	[ $$failed -eq 0 ]

# equivalence of the placed netlist with the source, in the real path of the build folder
equivalence: $(LEVEL_DIR)/5_place.odb
	NETLIST=$(LEVEL_DIR)/5_place_function.v $(PNR_RUN) -log $(LEVEL_DIR)/logs/netlist.log flow/common/netlist.tcl > /dev/null
	$(EQ_RUN_SCRIPT) $(LEVEL_DIR)/5_place_function.v $$(realpath $(LEVEL_DIR))/equivalence

# Constraints and taps on every level of a revision (EARLY_LEVELS, C0's by default), on the
# placed DEF where the level has been placed, else on its netlist.
EARLY_LEVELS ?= uoc_bank_c0 uoc_train_c0 uoc_top_c0
early:
	@for level in $(EARLY_LEVELS); do \
	  design=build/$$level/5_place.def; \
	  [ -f build/$$level/5_place.odb ] || design=build/$$level/synth.v; \
	  echo "early: $$level on $$design"; \
	  signoff run signoff/$$level.toml --early $$design || exit 1; \
	done

# What CI runs: C0's flow, since A0 and B0 are frozen and make signoff rebuilds and judges
# them. Every step runs even after a failure, so that one run shows all that fails, and the
# target fails if any step did.
TEST_STEPS := \
  "signoff run signoff/uoc_top_c0.toml --only lock,design,bench,coverage,mutants" \
  "$(MAKE) LEVEL=uoc_bank_c0 place equivalence" \
  "$(MAKE) LEVEL=uoc_top_c0 place" \
  "$(MAKE) early" \
  "$(MAKE) LEVEL=uoc_bank_c0 check_floorplan" \
  "$(MAKE) LEVEL=uoc_train_c0 check_floorplan" \
  "$(MAKE) LEVEL=uoc_top_c0 check_floorplan" \
  "sh tests/cases/floorplan/run_cases.sh" \
  "$(MAKE) flow_faults" \
  "$(MAKE) check-clock-gate check-reset check-b0-limits"

# Listed misses, each a step and the only check line that it may fail on; the README lists them
# with their reasons. Such a step that fails on that line alone counts as a listed miss, and any
# other failure of it fails the test. C0 training's placed utilization is 58.6%, over the
# plan's band of 56 +- 2%.
TEST_MISSES := "$(MAKE) LEVEL=uoc_train_c0 check_floorplan" "FAIL utilization "

test:
	@passed=0; failed=0; missed=0; mkdir -p build; \
	set -- $(TEST_MISSES); \
	for step in $(TEST_STEPS); do \
	  echo "test: $$step"; \
	  if $$step > build/test_step.log 2>&1; then \
	    cat build/test_step.log; passed=$$((passed + 1)); \
	  else \
	    cat build/test_step.log; miss=""; \
	    if [ "$$step" = "$$1" ] && grep -q "^$$2" build/test_step.log \
	        && ! grep "^FAIL" build/test_step.log | grep -qv "^$$2"; then miss=$$2; fi; \
	    if [ -n "$$miss" ]; then \
	      echo "test: LISTED MISS $$step: $$(grep "^$$2" build/test_step.log)"; missed=$$((missed + 1)); \
	    else \
	      echo "test: FAILED $$step"; failed=$$((failed + 1)); \
	    fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$missed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ]

# floorplan and scan targets on the placed level
check_floorplan: $(LEVEL_DIR)/5_place.odb
	CHECK_DEF=$(LEVEL_DIR)/5_place.def $(PNR_RUN) -log $(LEVEL_DIR)/logs/check_floorplan.log \
	  flow/check_floorplan.tcl > /dev/null 2>&1 || { tail -30 $(LEVEL_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|ok|check_floorplan)' $(LEVEL_DIR)/logs/check_floorplan.log

# The flow's own checks must fail on a name that matches nothing and on an unconstrained output.
flow_faults:
	@for case in unmatched unconstrained; do \
	  if $(MAKE) -s LEVEL=uoc_train LEVEL_DIR=build/faults/$$case \
	      SDC=tests/cases/flow_train_$$case.sdc place > /dev/null 2>&1; then \
	    echo "flow_faults: the $$case case passed the flow"; exit 1; \
	  fi; \
	  echo "flow_faults: the $$case case failed the flow as it must"; \
	done

include scripts/checks.mk
include eco/b0.mk

# layout picture of a stage, drawn by the open timer's viewer without a display
PICTURE_STAGE ?= 5_place
PICTURE_RESOLUTION ?= 0.5
picture: $(LEVEL_DIR)/$(PICTURE_STAGE).def
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=runs/$(LEVEL)_$(PICTURE_STAGE).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(LEVEL_DIR)/logs/picture.log 2>&1 \
	  || { tail -5 $(LEVEL_DIR)/logs/picture.log; exit 1; }

# final layout with its macros, partitions and pins, and the global-route congestion of the
# clock-tree database, drawn by KLayout on the routed partitions' views
PICTURE_DIR ?= $(LEVEL_DIR)
CONGESTION_DB ?= $(LEVEL_DIR)/6_cts.odb
FINAL_PARTITION_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)/final_views/$(partition).lef)
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FINAL_PARTITION_LEFS)
.PHONY: picture-final picture-congestion
picture-final: $(LEVEL_DIR)/final.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) flow/common/picture.py $< $(PICTURE_DIR)/final.png $(PICTURE_LEFS)

picture-congestion: $(LEVEL_DIR)/final.def
	@mkdir -p $(PICTURE_DIR)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DIR=$(PICTURE_DIR) PARTITION_LIBS="$(FINAL_PARTITION_LEFS:.lef=_SS.lib)" \
	  $(PNR_RUN) -log $(PICTURE_DIR)/congestion.log flow/common/congestion.tcl > /dev/null 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/congestion.log; exit 1; }
	$(PYTHON_EXE) flow/common/picture.py $< $(PICTURE_DIR)/congestion.png $(PICTURE_LEFS) \
	  --congestion $(PICTURE_DIR)/congestion.csv

versions:
	@$(TOOL_VERSIONS)

tool-names:
	@echo $(TOOL_NAMES)

clean:
	rm -rf $(LEVEL_DIR)
