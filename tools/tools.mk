# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the flow
# ----------------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy sim
LEC   ?= eqcheck

# Synthesis and layout runs of the flow, four threads each
SYNTH_RUN ?= $(SYNTH)
PNR_RUN   ?= $(PNR) -threads $(FLOW_THREADS) -no_splash -exit

# Simulator options for a run from a random register state
SIM_RANDOM_START ?= --two-state=random:{seed} --two-state-module mkc_top

# Hooks that give the layout steps laypnr's own options
PNR_HOOKS ?= tools/pnr_hooks.tcl

# Simulator options of the top-level testbench
SIM_BENCH_FLAGS ?= --timescale 1ns/1ps --top mkc_tb
