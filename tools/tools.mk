# synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# place and route
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
# the tool's own options that a stage adds to standard commands
PNR_OPTIONS := tools/route_options.tcl
export PNR_OPTIONS

# A name in the constraints that matches nothing is only a warning to the timer, so a stage
# fails on these lines of its log.
PNR_LOG_FAULTS := '\[WARNING STA-[0-9]+\] .* not found'

# equivalence
EQ_TOOL := eqcheck
EQ_RUN_SCRIPT := tools/eqcheck.sh
# a netlist against another, register by register
EQ_NETLISTS_SCRIPT := tools/eqcheck_netlists.sh

# simulation
SIM_TOOL := poppy

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQ_TOOL) --version; $(SIM_TOOL) --version
TOOL_NAMES = $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL)
