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
