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

.PHONY: flat-timing flat-timing-bad check-flat-timing-bad

# ============================================================================
# All modes and corners
# ============================================================================

# One session for each mode and corner, one after another. A failed session
# leaves no summary, so the report then fails as well. The report fails on
# negative setup or hold slack unless signoff/pending lists it under
# flat.MODE.CORNER.CHECK (flat.estimate.MODE.CORNER.CHECK where the top has
# only placement estimates), and then on slack worse than that row's figure.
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

# Each case must make the flat session fail, with the reason expected: a
# slice parasitics file that is missing, and one that holds a single net.
# Both need the top's parasitics of a flat run.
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
	exit $$status

# The report on recorded summaries, which needs no layout: a summary cut off
# before its hold figures, and negative slack that is unlisted or worse than
# its row's figure, must fail it; the recorded slack at its rows' figures
# leaves it open.

# case name, summaries, modes and corners, pending list, verdict, a line that the log must hold
flat_report_case = python3 scripts/flat_timing_report.py --runs $(FLAT_CASES)/$(2) \
  --out $(FLAT_BUILD)/report_cases/$(1) $(3) \
  --pending $(FLAT_CASES)/$(4) > $(FLAT_BUILD)/report_cases/$(1).log 2>&1; \
  if grep -q '^CHECK FLAT_TIMING $(5)$$' $(FLAT_BUILD)/report_cases/$(1).log && \
     grep -q '$(6)' $(FLAT_BUILD)/report_cases/$(1).log; then \
    echo "flat timing report case $(1): $(5), as it must"; \
  else \
    echo "flat timing report case $(1): not $(5) on '$(6)'"; \
    sed -n '/^  /p' $(FLAT_BUILD)/report_cases/$(1).log; status=1; \
  fi

check-flat-timing-bad:
	@rm -rf $(FLAT_BUILD)/report_cases
	@mkdir -p $(FLAT_BUILD)/report_cases
	@status=0; \
	$(call flat_report_case,truncated,truncated,--modes func --corners slow,pending_none,FAIL,FAIL .*truncated/func_slow/summary.txt: no hold_wns_ps); \
	$(call flat_report_case,unlisted,recorded,--modes $(FLAT_MODES) --corners $(FLAT_CORNERS),pending_none,FAIL,shift slow: hold slack -116.9 ps.*not listed as flat.shift.slow.hold); \
	$(call flat_report_case,listed,recorded,--modes $(FLAT_MODES) --corners $(FLAT_CORNERS),listed,OPEN,open func slow: setup slack -262.1 ps); \
	$(call flat_report_case,worse,worse,--modes func --corners slow,listed,FAIL,setup slack -300.0 ps.*worse than -262.1 ps listed); \
	exit $$status
