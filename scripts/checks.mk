# The project's own checks of the targets that sign-off does not measure. Each prints one PASS or
# FAIL line a level and fails the target on any FAIL. CHECK_STAGE names the layout that is read.
CHECK_STAGE ?= final
# REVISION=b0 reads each level's B0 layout, build/LEVEL_b0, with its patched constraints, and
# the B0 partitions' views at the top; REVISION=c0 reads the C0 layouts, build/LEVEL_c0, with
# the C0 constraints, constraints/LEVEL_c0.MODE.sdc, and the C0 partitions' views.
REVISION ?= a0
ifeq ($(REVISION),b0)
REV := _b0
else ifeq ($(REVISION),c0)
REV := _c0
else ifeq ($(REVISION),a0)
REV :=
else
$(error REVISION is a0, b0 or c0, not $(REVISION))
endif
CHECK_DIR := build/work_checks$(REV)
# constraints of $(1) level in $(2) mode for the revision
check_sdc = $(if $(filter _b0,$(REV)),build/$(1)$(REV)/$(1).$(2).sdc,constraints/$(1)$(REV).$(2).sdc)
CHECK_LEVELS := uoc_bank uoc_train uoc_top
CHECK_RUN := scripts/run_check.sh
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Every threshold of the kit is read, so that a cell of any of them is known.
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
# The top is routed on the partitions' routed views, which a clean build alone writes.
CHECK_BLOCK_LEFS = $(foreach partition,uoc_bank uoc_train,build/$(partition)$(REV)/final_views/$(partition).lef)

.PHONY: checks check-slvt check-hold-buffers check-utilization check-clock-gate check-clock-gate-level
.PHONY: check-cases check-cases-layout

# Every check runs even after a failure, so that one run shows all that fails.
CHECKS := check-slvt check-hold-buffers check-utilization check-clock-gate check-reset check-flat-estimates \
  check-flat-timing check-scan check-idle-power check-memory-clocks check-clock-transition
# B0 also holds its patched constraints to its limits.
ifeq ($(REVISION),b0)
CHECKS += check-b0-limits
endif
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(CHECK_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	[ $$failed -eq 0 ]

check-cases: check-cases-congestion check-cases-memory-clocks check-cases-clock-transition check-cases-layout check-cases-cell-count check-cases-rtl check-cases-flat check-cases-scan check-cases-power check-cases-eco check-cases-b0-limits check-cases-equivalence-b0

# $(1) check, $(2) levels; the top reads the partitions' views
define layout_check
	@failed=0; \
	for level in $(2); do \
	  blocks=; [ $$level = uoc_top ] && blocks="$(CHECK_BLOCK_LEFS)"; \
	  CHECK_DEF=build/$${level}$(REV)/$(CHECK_STAGE).def CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" \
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

# A report of each level's cells by class, which fails only on a cell of no class or an input
# that cannot be read.
.PHONY: check-cell-count
check-cell-count:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  blocks=; [ $$level = uoc_top ] && blocks="$(CHECK_BLOCK_LEFS)"; \
	  log=$(CHECK_DIR)/logs/cell_count_$$level.log; \
	  verdict=$$(CHECK_DEF=build/$${level}$(REV)/$(CHECK_STAGE).def CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" \
	    CHECK_MACRO_LEFS="$(CHECK_MACRO_LEFS)" CHECK_BLOCK_LEFS="$$blocks" \
	    $(CHECK_RUN) cell_count $$log $(PNR_RUN) scripts/count_cells.tcl) || failed=$$((failed + 1)); \
	  grep "^$$level " $$log; \
	  echo "$$verdict"; \
	done; \
	[ $$failed -eq 0 ]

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

# A latch and a buffer that no step of the flow names must fail the count.
.PHONY: check-cases-cell-count
check-cases-cell-count:
	@CHECK_DEF=$(CASES)/train_unknown_cells.def CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" \
	  $(CHECK_RUN) --fail --naming "2 cells of no class" cell_count $(CHECK_DIR)/cases/train_unknown_cells.log \
	  $(PNR_RUN) scripts/count_cells.tcl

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
# layouts of CHECK_STAGE, with wires extracted where they are routed and else estimated.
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
	  CHECK_ODB=build/$${level}$(REV)/$(CHECK_STAGE).odb CHECK_OUT=$(FLAT_DIR)/$$level \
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
	  $(call flat_run,$(mode),$(corner),$(call check_sdc,uoc_top,$(mode)),$(mode)_$(corner)) || failed=$$((failed + 1));)) \
	[ $$failed -eq 0 ]

.PHONY: check-cases-flat
check-cases-flat:
	@$(call flat_run,func,SS,$(CASES)/top_func_tight_uncertainty.sdc,case_tight_uncertainty,--fail --naming "ps over")

# Gate-level runs read the netlists of FLAT_DIR with the kit's cell models, in a run-time copy
# that adds the LVT names, and the project's memory models.
CELL_MODELS := $(CHECK_DIR)/cell_models.v
MEMORY_MODELS := $(wildcard models/fakeram*.sv)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ > /dev/null

# scan shift through every chain, with the partitions' netlists read beside the top's
.PHONY: check-scan check-cases-scan
check-scan: $(CELL_MODELS)
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  netlists="--netlist $(FLAT_DIR)/$$level.v"; \
	  [ $$level = uoc_top ] && netlists="$$netlists --netlist $(FLAT_DIR)/uoc_bank.v --netlist $(FLAT_DIR)/uoc_train.v"; \
	  $(CHECK_RUN) scan $(CHECK_DIR)/logs/scan_$$level.log python3 scripts/check_scan.py --level $$level \
	    --work $(CHECK_DIR)/scan/$$level --sim tools/sim_gates.sh $$netlists $(CELL_MODELS) $(MEMORY_MODELS) \
	    || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# A bad case is the bank's netlist edited by a sed script of the cases, and what its failure
# must name.
SCAN_CASES := bank_scan_cut:short bank_scan_gate_closed:pattern
check-cases-scan: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/cases; \
	failed=0; \
	for entry in $(SCAN_CASES); do \
	  name=$${entry%%:*}; \
	  sed -f $(CASES)/$$name.sed $(FLAT_DIR)/uoc_bank.v > $(CHECK_DIR)/cases/$$name.v; \
	  $(CHECK_RUN) --fail --naming $${entry#*:} scan $(CHECK_DIR)/cases/$$name.log python3 scripts/check_scan.py \
	    --level uoc_bank --work $(CHECK_DIR)/cases/$$name --sim tools/sim_gates.sh --netlist $(CHECK_DIR)/cases/$$name.v \
	    $(CELL_MODELS) $(MEMORY_MODELS) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# idle standard-cell power against the loaded power of the workload test, at the typical corner
POWER_LIMIT := 15
POWER_INSTANCES_uoc_bank := dut/u_bank0 dut/u_bank1 dut/u_bank2 dut/u_bank3
POWER_INSTANCES_uoc_train := dut/u_train
POWER_INSTANCES_uoc_top := dut
POWER_VIEWS := $(if $(filter final,$(CHECK_STAGE)),final_views,views)
POWER_PARTITION_LIBS := $(foreach partition,uoc_bank uoc_train,build/$(partition)$(REV)/$(POWER_VIEWS)/$(partition)_SS.lib)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(1) level, $(2) netlist, $(3) work folder, $(4) log, $(5) --fail and what a bad case must name
define power_run
	$(CHECK_RUN) $(5) idle_power $(4) python3 scripts/check_power.py --level $(1) \
	  --instances "$(POWER_INSTANCES_$(1))" --netlist $(2) --spef $(FLAT_DIR)/$(1).spef \
	  --sdc $(call check_sdc,$(1),func) --libs "$(call flat_libs,TT) $(if $(filter uoc_top,$(1)),$(POWER_PARTITION_LIBS))" \
	  --rtl "$(filter-out rtl/$(1).sv,$(DESIGN_RTL))" --bench "$(BENCH_FILES)" \
	  --models "$(MEMORY_MODELS) $(CELL_MODELS)" --sim tools/sim_gates.sh --timer "$(PNR_RUN)" \
	  $(6) --work $(3)
endef

# Each level is measured, and the limit is judged on the total of all levels.
POWER_SUMMARIES = $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/power/$(level).json)
.PHONY: check-idle-power check-cases-power
check-idle-power: $(CELL_MODELS)
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),rm -f $(CHECK_DIR)/power/$(level).json; \
	  $(call power_run,$(level),$(FLAT_DIR)/$(level).v,$(CHECK_DIR)/power/$(level),$(CHECK_DIR)/logs/idle_power_$(level).log,,--summary $(CHECK_DIR)/power/$(level).json) \
	  || failed=$$((failed + 1));) \
	$(CHECK_RUN) idle_power $(CHECK_DIR)/logs/idle_power_total.log python3 scripts/check_power_total.py $(POWER_LIMIT) $(POWER_SUMMARIES) \
	  || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The training partition with its clock gate held open must fail.
check-cases-power: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/cases
	@sed -f $(CASES)/train_gate_open.sed $(FLAT_DIR)/uoc_train.v > $(CHECK_DIR)/cases/train_gate_open.v
	@$(call power_run,uoc_train,$(CHECK_DIR)/cases/train_gate_open.v,$(CHECK_DIR)/cases/train_gate_open,$(CHECK_DIR)/cases/train_gate_open.log,--fail --naming limit,--limit $(POWER_LIMIT))
	@$(CHECK_RUN) --fail --naming limit idle_power $(CHECK_DIR)/cases/power_total.log python3 scripts/check_power_total.py \
	  $(POWER_LIMIT) $(wildcard $(CASES)/power_total_*.json)

# memory clock lead in the bank, against the window of the plan (Clocks, Memory clock lead)
.PHONY: check-memory-clocks check-memory-clocks-level check-cases-memory-clocks
MEMORY_LEAD_WINDOW := 20 80
MEMORY_FAST_LEAD := 10
check-memory-clocks:
	@$(CHECK_MAKE) LEVEL=uoc_bank check-memory-clocks-level

check-memory-clocks-level:
	@CHECK_ODB=build/$(LEVEL)$(REV)/$(CHECK_STAGE).odb CHECK_SPEF=build/$(LEVEL)$(REV)/$(CHECK_STAGE).spef \
	  CHECK_SDC=$(call check_sdc,$(LEVEL),func) CHECK_LEAD_WINDOW="$(MEMORY_LEAD_WINDOW)" CHECK_FAST_LEAD=$(MEMORY_FAST_LEAD) \
	  $(CHECK_RUN) $(CHECK_FAIL) memory_clock_lead $(CHECK_DIR)/logs/memory_clocks_$(LEVEL)$(CHECK_SUFFIX).log \
	  $(PNR_RUN) scripts/check_memory_clocks.tcl

# A window that no layout of the bank meets must fail.
check-cases-memory-clocks:
	@$(CHECK_MAKE) LEVEL=uoc_bank MEMORY_LEAD_WINDOW="$$(cat $(CASES)/memory_lead_window.txt)" \
	  CHECK_FAIL="--fail --naming 'lead outside'" CHECK_SUFFIX=_case check-memory-clocks-level

# A global-route short away from every block must fail the route stage's reading of the report.
.PHONY: check-cases-congestion
check-cases-congestion:
	@CHECK_ODB=build/uoc_top/5_place.odb CHECK_REPORT=$(CASES)/congestion_away.rpt \
	  $(CHECK_RUN) --fail --naming "away from any block" route_congestion $(CHECK_DIR)/logs/congestion_case.log \
	  $(PNR_RUN) scripts/check_congestion_report.tcl

# The ECO's move check must fail on a layout with 2 of its 10 instances moved, and on a missing
# layout.
.PHONY: check-cases-eco
check-cases-eco:
	@failed=0; \
	$(CHECK_RUN) --fail --naming "2 of 10 instances moved" eco_changes $(CHECK_DIR)/cases/eco_moved.log \
	  python3 scripts/check_eco_changes.py $(CASES)/eco_moved_start.def $(CASES)/eco_moved_final.def \
	  || failed=$$((failed + 1)); \
	$(CHECK_RUN) --fail --naming "cannot read" eco_changes $(CHECK_DIR)/cases/eco_missing.log \
	  python3 scripts/check_eco_changes.py $(CASES)/eco_moved_start.def $(CASES)/no_such.def \
	  || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# mean clock arrival of the top's port registers by clock gate, at each corner of a layout
.PHONY: report-clock-gates
report-clock-gates:
	@mkdir -p $(CHECK_DIR)
	@for corner in SS TT FF; do \
	  REPORT_ODB=build/uoc_top/$(CHECK_STAGE).odb REPORT_SPEF=build/uoc_top/$(CHECK_STAGE).spef \
	  REPORT_SDC=constraints/uoc_top.func.sdc REPORT_CORNER=$$corner \
	  REPORT_LIBS="$$(echo $(STD_LIBS) | sed s/_SS_/_$${corner}_/g) $(foreach partition,uoc_bank uoc_train,build/$(partition)/final_views/$(partition)_$$corner.lib)" \
	  $(PNR_RUN) scripts/report_clock_gates.tcl > $(CHECK_DIR)/clock_gates_$$corner.log 2>&1 \
	    || { tail -3 $(CHECK_DIR)/clock_gates_$$corner.log; exit 1; }; \
	  sed -n '/mean clock arrival of all/,$$p' $(CHECK_DIR)/clock_gates_$$corner.log; \
	done

# B0 limits in the patched constraints, which sign-off reads as given: each A0 file that has a
# B0 patch in eco/ is patched as the B0 build patches it, and each result is checked.
B0_PATCHES := $(sort $(wildcard eco/*.sdc.patch))
.PHONY: check-b0-limits check-cases-b0-limits
check-b0-limits:
	@[ -n "$(B0_PATCHES)" ] || { echo "FAIL b0_limits no B0 constraint patch in eco/"; exit 1; }
	@rm -rf $(CHECK_DIR)/b0_sdc; mkdir -p $(CHECK_DIR)/b0_sdc $(CHECK_DIR)/logs
	@for patch in $(B0_PATCHES); do \
	  sdc=$$(basename $$patch .patch); \
	  patch -s -o - constraints/$$sdc $$patch > $(CHECK_DIR)/b0_sdc/$$sdc \
	    || { echo "FAIL b0_limits $$patch does not apply to constraints/$$sdc"; exit 1; }; \
	done
	@$(CHECK_RUN) b0_limits $(CHECK_DIR)/logs/b0_limits.log scripts/check_b0_limits.sh \
	  $(addprefix $(CHECK_DIR)/b0_sdc/,$(notdir $(B0_PATCHES:.patch=)))

# An A0 constraint file, copied unpatched, must fail.
check-cases-b0-limits:
	@$(CHECK_RUN) --fail --naming "under 10 ps" b0_limits $(CHECK_DIR)/cases/b0_limits.log \
	  scripts/check_b0_limits.sh $(CASES)/b0_unpatched.sdc

# Clock-net transition of every level, on the routed layout with its extracted parasitics.
.PHONY: check-clock-transition check-clock-transition-level check-cases-clock-transition
CLOCK_TRANSITION := 60
check-clock-transition:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(CHECK_MAKE) LEVEL=$${level}$(if $(filter _c0,$(REV)),_c0) CHECK_LAYOUT=$$level check-clock-transition-level \
	    || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# The top is timed with its partitions' routed views, of the same revision.
check-clock-transition-level:
	@CHECK_ODB=build/$(CHECK_LAYOUT)$(REV)/$(CHECK_STAGE).odb CHECK_SPEF=build/$(CHECK_LAYOUT)$(REV)/$(CHECK_STAGE).spef \
	  CHECK_SDC=$(call check_sdc,$(CHECK_LAYOUT),func) CHECK_CLOCK_SLEW=$(CLOCK_TRANSITION) \
	  PARTITION_LIBS="$(foreach partition,$(PARTITIONS),build/$(partition)$(REV)/final_views/$(partition)_SS.lib)" \
	  $(CHECK_RUN) $(CHECK_FAIL) clock_transition $(CHECK_DIR)/logs/clock_transition_$(CHECK_LAYOUT)$(CHECK_SUFFIX).log \
	  $(PNR_RUN) scripts/check_clock_transition.tcl

# A limit that no routed bank meets must fail.
check-cases-clock-transition:
	@$(CHECK_MAKE) LEVEL=uoc_bank CHECK_LAYOUT=uoc_bank CLOCK_TRANSITION="$$(cat $(CASES)/clock_transition_limit.txt)" \
	  CHECK_FAIL="--fail --naming 'clock-net pins over'" CHECK_SUFFIX=_case check-clock-transition-level
