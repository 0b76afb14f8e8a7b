# The project's own checks of the targets that sign-off does not measure. Each prints one PASS or
# FAIL line a level and fails the target on any FAIL. CHECK_STAGE names the layout that is read.
CHECK_STAGE ?= final
CHECK_DIR := build/work_checks
CHECK_LEVELS := uoc_bank uoc_train uoc_top
CHECK_RUN := scripts/run_check.sh
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Every threshold of the kit is read, so that a cell of any of them is known.
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_BLOCK_LEFS = $(foreach partition,uoc_bank uoc_train,build/$(partition)/views/$(partition).lef)

.PHONY: checks check-slvt check-hold-buffers check-utilization check-clock-gate check-clock-gate-level
.PHONY: check-cases check-cases-layout

# Every check runs even after a failure, so that one run shows all that fails.
CHECKS := check-slvt check-hold-buffers check-utilization check-clock-gate check-reset check-flat-timing
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(CHECK_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	[ $$failed -eq 0 ]

check-cases: check-cases-layout check-cases-rtl check-cases-flat

# $(1) check, $(2) levels; the top reads the partitions' views
define layout_check
	@failed=0; \
	for level in $(2); do \
	  blocks=; [ $$level = uoc_top ] && blocks="$(CHECK_BLOCK_LEFS)"; \
	  CHECK_DEF=build/$$level/$(CHECK_STAGE).def CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" \
	  CHECK_MACRO_LEFS="$(CHECK_MACRO_LEFS)" CHECK_BLOCK_LEFS="$$blocks" \
	  $(CHECK_RUN) $(1) $(CHECK_DIR)/logs/$(1)_$$level.log $(PNR_RUN) scripts/check_$(1).tcl \
	    || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
endef

check-slvt:
	$(call layout_check,slvt,$(CHECK_LEVELS))

check-hold-buffers:
	$(call layout_check,hold_buffers,$(CHECK_LEVELS))

# The plan sets no utilization for the top.
check-utilization:
	$(call layout_check,utilization,uoc_bank uoc_train)

check-clock-gate:
	@failed=0; \
	for level in uoc_bank uoc_train; do \
	  $(CHECK_MAKE) LEVEL=$$level check-clock-gate-level || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# A bad case passes the root of its patched copy of the RTL and what the failure must name.
CHECK_RTL_ROOT ?=
CHECK_EXPECT ?=
CHECK_NAME ?= $(TOP)
check-clock-gate-level:
	@$(CHECK_RUN) $(CHECK_EXPECT) clock_gate $(CHECK_DIR)/logs/clock_gate_$(CHECK_NAME).log \
	  scripts/check_clock_gate.py --top $(TOP) --work $(CHECK_DIR)/clock_gate/$(CHECK_NAME) \
	  $(addprefix $(CHECK_RTL_ROOT),$(RTL_FILES)) scripts/clock_gate_models.sv

# Each check must fail on its bad input in tests/cases/checks.
CASES := tests/cases/checks
check-cases-layout:
	@failed=0; \
	for case in slvt:train_slvt_half hold_buffers:train_hold_heavy utilization:bank_under_utilized; do \
	  check=$${case%%:*}; def=$${case#*:}; \
	  CHECK_DEF=$(CASES)/$$def.def CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" \
	  $(CHECK_RUN) --fail $$check $(CHECK_DIR)/cases/$$def.log $(PNR_RUN) scripts/check_$$check.tcl \
	    || failed=$$((failed + 1)); \
	done; \
	$(CHECK_RUN) --fail utilization $(CHECK_DIR)/cases/missing.log \
	  env CHECK_DEF=$(CASES)/no_such.def CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" $(PNR_RUN) scripts/check_utilization.tcl \
	  || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# four-state reset of the top, from the design file's sources and the memory models
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
.PHONY: check-reset
check-reset:
	@$(CHECK_RUN) reset $(CHECK_DIR)/logs/reset.log tools/sim.sh reset_tb \
	  $(DESIGN_RTL) $(wildcard models/*.sv) scripts/reset_tb.sv

# A bad case is the RTL with one of the cases' patches, in a copy under the build folder.
# $(1) patch name
define patched_rtl
	rm -rf $(CHECK_DIR)/cases/$(1) && mkdir -p $(CHECK_DIR)/cases/$(1) && cp -r rtl $(CHECK_DIR)/cases/$(1)/ \
	  && patch -s -p1 -d $(CHECK_DIR)/cases/$(1) < $(CASES)/$(1).patch
endef

.PHONY: check-cases-rtl
check-cases-rtl:
	@$(call patched_rtl,train_drop_count_unreset)
	@$(CHECK_RUN) --fail --naming perf_drop_count reset $(CHECK_DIR)/cases/train_drop_count_unreset.log \
	  tools/sim.sh reset_tb $(addprefix $(CHECK_DIR)/cases/train_drop_count_unreset/,$(DESIGN_RTL)) \
	  $(wildcard models/*.sv) scripts/reset_tb.sv
	@$(call patched_rtl,train_gate_without_credits)
	@$(CHECK_MAKE) LEVEL=uoc_train CHECK_NAME=train_gate_without_credits \
	  CHECK_RTL_ROOT=$(CHECK_DIR)/cases/train_gate_without_credits/ CHECK_EXPECT="--fail --naming credit" \
	  check-clock-gate-level

# flat timing of the top with every partition copy, in both modes at SS and FF
# FLAT_DIR holds LEVEL.v and LEVEL.spef for each level. check-flat-estimates fills it from the
# layouts of CHECK_STAGE with wires estimated from placement, until extracted ones exist.
FLAT_DIR ?= $(CHECK_DIR)/flat
FLAT_INSTANCES := top:uoc_top u_bank0:uoc_bank u_bank1:uoc_bank u_bank2:uoc_bank u_bank3:uoc_bank u_train:uoc_train
FLAT_SPEFS = $(foreach entry,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(entry))) $(FLAT_DIR)/$(word 2,$(subst :, ,$(entry))).spef)
FLAT_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(FLAT_DIR)/$(level).v)
FLAT_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)
flat_libs = $(subst _SS_,_$(1)_,$(STD_LIBS)) $(FLAT_MACRO_LIBS)

.PHONY: check-flat-estimates check-flat-timing
check-flat-estimates:
	@mkdir -p $(FLAT_DIR)
	@for level in $(CHECK_LEVELS); do \
	  CHECK_ODB=build/$$level/$(CHECK_STAGE).odb CHECK_OUT=$(FLAT_DIR)/$$level \
	    $(PNR_RUN) scripts/write_estimates.tcl > $(FLAT_DIR)/$$level.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/$$level.log; echo "FAIL flat_timing: no estimates for $$level"; exit 1; }; \
	done

# $(1) mode, $(2) corner, $(3) constraints, $(4) name of the run, $(5) --fail for a bad case
define flat_run
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(call flat_libs,$(2))" \
	  CHECK_NETLISTS="$(FLAT_NETLISTS)" CHECK_SPEFS="$(FLAT_SPEFS)" CHECK_REPORT=$(FLAT_DIR)/$(4) \
	  $(CHECK_RUN) $(5) flat_timing $(FLAT_DIR)/$(4).log $(PNR_RUN) scripts/check_flat_timing.tcl
endef

check-flat-timing:
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call flat_run,$(mode),$(corner),constraints/uoc_top.$(mode).sdc,$(mode)_$(corner)) || failed=$$((failed + 1));)) \
	[ $$failed -eq 0 ]

.PHONY: check-cases-flat
check-cases-flat:
	@$(call flat_run,func,SS,$(CASES)/top_func_tight_uncertainty.sdc,case_tight_uncertainty,--fail)
