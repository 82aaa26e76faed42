# ----------------------------------------------------------------------------
# lec.mk
# Equivalence of each level's last netlist with the RTL
# ----------------------------------------------------------------------------

LEC_BUILD   := build/lec
LEC_BUDGET  := 600
LEC_THREADS := 4

# The top starts both designs from reset, held long enough to pass the
# reset synchronizers and the reset tree.
LEC_TOP_RESETS       := core_rst_n=0 ring_rst_n=0
LEC_TOP_RESET_CYCLES := 16

# The last netlist that the flow wrote at each level
LEC_SLICE_NETLIST ?= build/flow/mkc_slice/final.v
LEC_TOP_NETLIST   ?= $(lastword $(wildcard build/flow/mkc_top/5_place.v \
                       build/flow/mkc_top/8_route.v build/flow/mkc_top/final.v))

lec_run = SYNTH="$(SYNTH)" LEC="$(LEC)" LEC_BUILD=$(1) LEC_BUDGET=$(LEC_BUDGET) \
  LEC_THREADS=$(LEC_THREADS) bash tools/lec.sh

.PHONY: lec lec-slice lec-top lec-bad

lec: lec-slice lec-top

lec-slice:
	$(call lec_run,$(LEC_BUILD)) mkc_slice $(LEC_SLICE_NETLIST)

# The slice instances stand as black boxes at the top, compared at their pins
lec-top:
	@test -n "$(LEC_TOP_NETLIST)" || (echo "lec: no top netlist"; exit 1)
	LEC_RESETS="$(LEC_TOP_RESETS)" LEC_RESET_CYCLES=$(LEC_TOP_RESET_CYCLES) \
	  $(call lec_run,$(LEC_BUILD)) mkc_top $(LEC_TOP_NETLIST)

# One gate of the slice netlist is changed in a copy. The check must find
# the difference (exit 1), and passes only then.
lec-bad:
	@status=0; \
	$(call lec_run,$(LEC_BUILD)/bad) mkc_slice $(LEC_SLICE_NETLIST) tests/cases/lec_swapped_gate.txt || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "swapped gate: difference found as expected"; \
	else \
	  echo "swapped gate: exit $$status, but a difference (1) was expected"; exit 1; \
	fi
