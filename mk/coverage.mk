# ----------------------------------------------------------------------------
# coverage.mk
# Line and branch coverage of the bench runs per level
# ----------------------------------------------------------------------------

COVERAGE_BUILD      ?= build/coverage
COVERAGE_EXE        := $(COVERAGE_BUILD)/verilator/Vmkc_tb
COVERAGE_EXCLUSIONS := tb/coverage_exclusions

.PHONY: coverage coverage-build

# ============================================================================
# Instrumented bench
# ============================================================================

# SYNTHESIS is defined so that the RTL's own assertion blocks, which are not
# design function, add no points.
coverage-build: $(COVERAGE_EXE)

$(COVERAGE_EXE): $(BENCH_RTL) $(BENCH_TB) tb/mkc_tb.f
	@mkdir -p $(COVERAGE_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mkc_tb -j 4 \
	  --coverage-line --coverage-user -DSYNTHESIS \
	  --Mdir $(COVERAGE_BUILD)/verilator $(BENCH_LIBS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(COVERAGE_BUILD)/verilator.log 2>&1 || (tail -30 $(COVERAGE_BUILD)/verilator.log; exit 1)

# ============================================================================
# Runs and report
# ============================================================================

# Every run must pass, because a failing run would leave its points out.
coverage: $(COVERAGE_EXE)
	@rm -f $(COVERAGE_BUILD)/*.dat
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  name=$$(echo $$run | tr ',=' '_-'); \
	  timeout $(BENCH_LIMIT) $(COVERAGE_EXE) $$args +period_ns=$(BENCH_PERIOD) \
	    +verilator+coverage+file+$(COVERAGE_BUILD)/$$name.dat > $(COVERAGE_BUILD)/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] || [ "$$(grep -v '^- ' $(COVERAGE_BUILD)/$$name.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "$$args FAIL"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/*.dat
	python3 scripts/coverage_report.py $(COVERAGE_BUILD)/merged.dat $(COVERAGE_EXCLUSIONS) \
	  --uncovered $(COVERAGE_BUILD)/uncovered.txt
