THREADS ?= 8

# SYNTHESIS
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTHESIZE      = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The router takes OpenROAD's commands; its own settings come in through the hook file.
PNR            := laypnr
PNR_HOOKS      := tools/hooks/pnr.tcl
PNR_RUN         = FLOW_TOOL_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash -exit

# SIMULATION
# For the bench targets of the Makefile.
SIM            := poppy
SIM_RUN         = $(SIM) sim --threads $(THREADS)
# Gate netlists run without their specify blocks, from unknown.
SIM_TOP_OPTION      := --top-module
SIM_NETLIST_OPTIONS := --timescale 1ns/1ps +nospecify

# EQUIVALENCE
EQCHECK        := eqcheck
EQUIVALENCE_JOB := tools/eqcheck/job.yaml.in
EQUIVALENCE     = bash tools/eqcheck/run.sh
