# The project's own checks of the targets that sign-off does not measure. Each prints one PASS or
# FAIL line a level and fails the target on any FAIL. CHECK_STAGE names the layout that is read.
CHECK_STAGE ?= final
CHECK_DIR := build/work_checks
CHECK_LEVELS := uoc_bank uoc_train uoc_top
CHECK_RUN := scripts/run_check.sh

# Every threshold of the kit is read, so that a cell of any of them is known.
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_BLOCK_LEFS = $(foreach partition,uoc_bank uoc_train,build/$(partition)/views/$(partition).lef)

.PHONY: checks check-slvt check-hold-buffers check-utilization check-clock-gate check-clock-gate-level check-cases

checks: check-slvt check-hold-buffers check-utilization check-clock-gate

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
	  $(MAKE) -s --no-print-directory LEVEL=$$level check-clock-gate-level || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

check-clock-gate-level:
	@$(CHECK_RUN) clock_gate $(CHECK_DIR)/logs/clock_gate_$(TOP).log \
	  scripts/check_clock_gate.py --top $(TOP) --work $(CHECK_DIR)/clock_gate/$(TOP) \
	  $(RTL_FILES) scripts/clock_gate_models.sv

# Each check must fail on its bad input in tests/cases/checks.
CASES := tests/cases/checks
check-cases:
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
