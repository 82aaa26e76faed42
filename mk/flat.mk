# ----------------------------------------------------------------------------
# flat.mk
# Flat timing of the top with its slices
# ----------------------------------------------------------------------------

FLAT_BUILD   := build/flat
FLAT_MODES   := func bist shift
FLAT_CORNERS := slow fast
FLAT_THREADS := 4
FLAT_TOP_DIR   := build/flow/mkc_top
FLAT_SLICE_DIR := build/flow/mkc_slice

# The top's latest stage, by its netlist. Its own parasitics are used when
# the stage has them, and placement estimates otherwise.
FLAT_TOP_STAGE     ?= $(basename $(notdir $(lastword $(wildcard \
                        $(FLAT_TOP_DIR)/5_place.v $(FLAT_TOP_DIR)/6_final.v $(FLAT_TOP_DIR)/final.v))))
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).v
FLAT_TOP_EXTRACTED ?= $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).spef
FLAT_TOP_DB        ?= $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb
FLAT_TOP_ESTIMATE  := $(FLAT_BUILD)/top_estimate.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/final.v
FLAT_SLICE_SPEF    ?= $(FLAT_SLICE_DIR)/final.spef

# mode, corner, output folder, slice parasitics, top parasitics, their kind
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(5) FLAT_TOP_PARASITICS=$(6) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(4) \
  $(PNR) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad

# ============================================================================
# All modes and corners
# ============================================================================

# One session for each mode and corner, one after another. A failed session
# leaves no summary, so the report then fails as well.
flat-timing:
	@test -n "$(FLAT_TOP_STAGE)" || (echo "flat timing: no top netlist in $(FLAT_TOP_DIR)"; exit 1)
	@rm -rf $(FLAT_BUILD)/runs
	@mkdir -p $(FLAT_BUILD)/runs
	@if [ -f $(FLAT_TOP_EXTRACTED) ]; then \
	  echo "flat timing: top $(FLAT_TOP_STAGE) with extracted parasitics"; \
	else \
	  echo "flat timing: top $(FLAT_TOP_STAGE) has no parasitics, placement estimates used"; \
	  FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_ESTIMATE=$(FLAT_TOP_ESTIMATE) \
	    $(PNR) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_top_estimate.tcl \
	    > $(FLAT_BUILD)/top_estimate.log 2>&1 || (tail -20 $(FLAT_BUILD)/top_estimate.log; exit 1); \
	fi
	@status=0; \
	if [ -f $(FLAT_TOP_EXTRACTED) ]; then \
	  top_spef=$(FLAT_TOP_EXTRACTED); kind=extracted; \
	else \
	  top_spef=$(FLAT_TOP_ESTIMATE); kind=placement_estimate; \
	fi; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_BUILD)/runs/$${mode}_$$corner; mkdir -p $$run; \
	    $(call flat_session,$$mode,$$corner,$$run,$(FLAT_SLICE_SPEF),$$top_spef,$$kind) \
	      > $$run/session.log 2>&1 || { status=1; echo "flat timing: $$mode $$corner failed"; \
	      grep -h 'Error' $$run/session.log | tail -3; rm -f $$run/summary.txt; }; \
	  done; \
	done; \
	python3 scripts/flat_timing_report.py --runs $(FLAT_BUILD)/runs --out $(FLAT_BUILD) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) || status=1; \
	exit $$status

# ============================================================================
# Bad inputs
# ============================================================================

# Each case must make the flat run fail, with the reason expected: a slice
# parasitics file that is missing, one that holds a single net, and a summary
# that stops before its hold figures.
FLAT_CASES := tests/cases/flat_timing

flat-timing-bad:
	@rm -rf $(FLAT_BUILD)/bad
	@mkdir -p $(FLAT_BUILD)/bad
	@test -f $(FLAT_TOP_EXTRACTED) && top_spef=$(FLAT_TOP_EXTRACTED) || top_spef=$(FLAT_TOP_ESTIMATE); \
	test -f $$top_spef || (echo "flat timing: run flat-timing first for $$top_spef"; exit 1); \
	status=0; \
	if $(call flat_session,func,slow,$(FLAT_BUILD)/bad/missing,$(FLAT_CASES)/absent.spef,$$top_spef,case) \
	    > $(FLAT_BUILD)/bad/missing.log 2>&1; then \
	  echo "missing slice parasitics: passed, but must fail"; status=1; \
	elif grep -q 'no slice parasitics' $(FLAT_BUILD)/bad/missing.log; then \
	  echo "missing slice parasitics: failed as expected"; \
	else \
	  echo "missing slice parasitics: failed for another reason"; status=1; \
	fi; \
	if $(call flat_session,func,slow,$(FLAT_BUILD)/bad/empty,$(FLAT_CASES)/one_net_slice.spef,$$top_spef,case) \
	    > $(FLAT_BUILD)/bad/empty.log 2>&1; then \
	  echo "one-net slice parasitics: passed, but must fail"; status=1; \
	elif grep -q 'loaded nets without parasitics' $(FLAT_BUILD)/bad/empty.log; then \
	  echo "one-net slice parasitics: failed as expected"; \
	else \
	  echo "one-net slice parasitics: failed for another reason"; status=1; \
	fi; \
	if python3 scripts/flat_timing_report.py --runs $(FLAT_CASES)/truncated --out $(FLAT_BUILD)/bad/truncated \
	    --modes func --corners slow > $(FLAT_BUILD)/bad/truncated.log 2>&1; then \
	  echo "truncated summary: passed, but must fail"; status=1; \
	elif grep -q 'no hold_wns_ps' $(FLAT_BUILD)/bad/truncated.log; then \
	  echo "truncated summary: failed as expected"; \
	else \
	  echo "truncated summary: failed for another reason"; status=1; \
	fi; \
	exit $$status
