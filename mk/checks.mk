# ----------------------------------------------------------------------------
# checks.mk
# Project checks beyond sign-off, with a summary
# ----------------------------------------------------------------------------

CHECKS_BUILD  := build/checks
CHECKS_PYTHON := python3
CHECKS_LEVELS := mkc_slice mkc_top

# Simulator options for a run from a random register state ({seed} is
# replaced per run) and for gate-level runs. They are the simulator's own,
# so they are given with the simulator's other settings.
SIM_RANDOM_START ?=
SIM_NETLIST      ?=
XCHECK_SEEDS     ?= 1 2

CHECK_TARGETS := check-floorplan check-scan check-slvt check-collars sim-no-x sim-scan check-ir \
                 check-nested-pins flat-timing

.PHONY: checks $(CHECK_TARGETS) ir-estimate check-flow-gate-bad check-nested-pins-bad check-collars-bad \
        check-floorplan-bad

# ============================================================================
# Layout and netlist checks
# ============================================================================

check-floorplan:
	@$(CHECKS_PYTHON) scripts/check_floorplan.py

# The M6 band cases on a slice outline with its tracks. The seven bands of
# the settings of e4de47d (31.2 % of the tracks) must fail unlisted, with
# only the spine-side gap listed, and below a listed 32.0 %; listed at
# 31.2 % they stay open. Eight bands, by rule or by list, must pass, and a
# row under them must go.
FLOORPLAN_CASES := tests/cases/floorplan

# case name, settings, bands, pending list, verdict, a line that the log must hold
floorplan_case = $(CHECKS_PYTHON) scripts/check_floorplan.py --level bands \
  --slice-cfg $(FLOORPLAN_CASES)/$(2).cfg.tcl --top-cfg $(FLOORPLAN_CASES)/$(2).cfg.tcl \
  --slice-place $(FLOORPLAN_CASES)/slice_$(3).def --pending $(FLOORPLAN_CASES)/$(4) \
  > $(CHECKS_BUILD)/floorplan_$(1).log; \
  if grep -q '^CHECK FLOORPLAN $(5)$$' $(CHECKS_BUILD)/floorplan_$(1).log && \
     grep -q '$(6)' $(CHECKS_BUILD)/floorplan_$(1).log; then \
    echo "floorplan case $(1): $(5), as it must"; \
  else \
    echo "floorplan case $(1): not $(5) on '$(6)'"; cat $(CHECKS_BUILD)/floorplan_$(1).log; status=1; \
  fi

check-floorplan-bad:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(call floorplan_case,unlisted,bands7,bands7,pending_gap,FAIL,31.2 %.*not listed as floorplan.m6_share); \
	$(call floorplan_case,worse,bands7,bands7,pending_share_better,FAIL,31.2 %.*worse than 32.0 % listed); \
	$(call floorplan_case,listed,bands7,bands7,pending_share,OPEN,open slice: flow bands hold 1260 of 4037); \
	$(call floorplan_case,eight,bands8,bands8,pending_none,PASS,ok   slice: flow bands hold 1440 of 4037); \
	$(call floorplan_case,list,bands8_list,bands8,pending_none,PASS,ok   slice: flow bands hold 1440 of 4037); \
	$(call floorplan_case,stale,bands8,bands8,pending_share,FAIL,nothing fails under the row floorplan.m6_share); \
	exit $$status

check-scan:
	@$(CHECKS_PYTHON) scripts/check_scan.py

check-slvt:
	@$(CHECKS_PYTHON) scripts/check_slvt.py

check-collars:
	@$(CHECKS_PYTHON) scripts/check_collars.py

# A macro behind a deep input collar and with muxed read data must fail it.
check-collars-bad:
	@if $(CHECKS_PYTHON) scripts/check_collars.py --level mkc_slice --synth tests/cases/collar_faults.v \
	  --placed tests/cases/collar_faults.v > /dev/null; then \
	  echo "collar check passed a bad case"; exit 1; \
	else \
	  echo "collar check failed on the bad case, as it must"; \
	fi

# The flow gate on stage logs: unlisted misses and a listed setup miss that
# is worse than its row's figure must fail it, each with its reason, and
# misses no worse than their rows' figures must leave it open.
FLOW_GATE_CASES := tests/cases/flow_gate

# case name, stage logs, pending list, verdict, a line that the log must hold
flow_gate_case = $(CHECKS_PYTHON) scripts/flow_gate.py --flow $(FLOW_GATE_CASES)/$(2) \
  --pending $(FLOW_GATE_CASES)/$(3) > $(CHECKS_BUILD)/flow_gate_$(1).log; \
  if grep -q '^CHECK flow_gate $(4)$$' $(CHECKS_BUILD)/flow_gate_$(1).log && \
     grep -q '$(5)' $(CHECKS_BUILD)/flow_gate_$(1).log; then \
    echo "flow gate case $(1): $(4), as it must"; \
  else \
    echo "flow gate case $(1): not $(4) on '$(5)'"; cat $(CHECKS_BUILD)/flow_gate_$(1).log; status=1; \
  fi

check-flow-gate-bad:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(call flow_gate_case,unlisted,flow,pending,FAIL,route 7 router violations.*not listed as mkc_top.flow.drc); \
	$(call flow_gate_case,worse,worse,listed,FAIL,setup slack -500.0 ps.*worse than -274.6 ps listed); \
	$(call flow_gate_case,listed,recorded,listed,OPEN,open mkc_top: grt hold slack -186.7 ps); \
	exit $$status

# The top's DRC run takes the kit's macros as their LEF pins only where they
# stand at the top, so the slice's vias onto the pins of its own macros stand
# alone there. This check holds each M4 marker of that run to those pins; it
# stands in for the DRC items that signoff/pending lists with a 'tool:'
# reason. Its cases: markers on the pins of a plain and a mirrored slice
# pass, and one more marker beside them must fail.
NESTED_PINS_CASES := tests/cases/nested_pins

check-nested-pins:
	@$(CHECKS_PYTHON) scripts/check_nested_pins.py

check-nested-pins-bad:
	@$(CHECKS_PYTHON) scripts/check_nested_pins.py --violations $(NESTED_PINS_CASES)/violations_good.txt \
	  --slice-def $(NESTED_PINS_CASES)/slice.def --top-def $(NESTED_PINS_CASES)/top.def > /dev/null || \
	  { echo "nested pins check failed the good case"; exit 1; }
	@if $(CHECKS_PYTHON) scripts/check_nested_pins.py --violations $(NESTED_PINS_CASES)/violations_bad.txt \
	  --slice-def $(NESTED_PINS_CASES)/slice.def --top-def $(NESTED_PINS_CASES)/top.def > /dev/null; then \
	  echo "nested pins check passed a bad case"; exit 1; \
	else \
	  echo "nested pins check failed on the bad case, as it must"; \
	fi

# ============================================================================
# Simulations
# ============================================================================

sim-no-x:
	@$(CHECKS_PYTHON) scripts/sim_no_x.py --sim "$(SIM)" --random-start "$(SIM_RANDOM_START)" \
	  --seeds "$(XCHECK_SEEDS)" --work $(CHECKS_BUILD)/xcheck

# The top run includes all four slices as gates, so it takes longer.
sim-scan:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(CHECKS_PYTHON) scripts/sim_scan.py --level $$level --sim "$(SIM)" \
	    --sim-flags "$(SIM_NETLIST)" --work $(CHECKS_BUILD)/scan || status=1; \
	done; \
	exit $$status

# ============================================================================
# IR estimate
# ============================================================================

# The slice goes first, because the top takes each slice's power from it.
ir-estimate:
	@mkdir -p $(CHECKS_BUILD)/ir
	@rm -f $(CHECKS_BUILD)/ir/*.rpt
	@for level in $(CHECKS_LEVELS); do \
	  FLOW_LEVEL=$$level FLOW_DIR=$(FLOW_BUILD)/$$level $(PNR_RUN) scripts/ir_estimate.tcl \
	    > $(CHECKS_BUILD)/ir/$$level.log 2>&1 || { tail -5 $(CHECKS_BUILD)/ir/$$level.log; exit 1; }; \
	done

check-ir:
	@$(MAKE) --no-print-directory ir-estimate || echo "IR estimate did not finish"
	@$(CHECKS_PYTHON) scripts/check_ir_split.py --estimates $(CHECKS_BUILD)/ir

# ============================================================================
# Summary
# ============================================================================

# A check that is OPEN fails only items that signoff/pending lists, each no
# worse than its row's figure. It is counted apart, and does not fail the
# summary.
checks:
	@mkdir -p $(CHECKS_BUILD)
	@passed=0; open=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  log=$(CHECKS_BUILD)/$$target.log; \
	  $(MAKE) --no-print-directory $$target > $$log 2>&1; status=$$?; \
	  verdict=$$(grep '^CHECK ' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ -z "$$verdict" ] || grep -q '^CHECK .* FAIL' $$log; then \
	    failed=$$((failed + 1)); \
	  elif grep -q '^CHECK .* OPEN' $$log; then \
	    open=$$((open + 1)); \
	  else \
	    passed=$$((passed + 1)); \
	  fi; \
	  printf '%-17s %s\n' $$target "$$(grep '^CHECK ' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$open open on listed misses, $$failed failed"; \
	test $$failed -eq 0
