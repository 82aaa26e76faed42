# ----------------------------------------------------------------------------
# bench.mk
# Top-level testbench runs in both simulators
# ----------------------------------------------------------------------------

BENCH_BUILD  := build/tb
BENCH_PERIOD := 0.64
BENCH_LIMIT  := 120

BENCH_RTL := rtl/mkc_pkg.sv \
             $(sort $(wildcard rtl/models/*.v)) \
             $(sort $(wildcard rtl/common/*.sv)) \
             $(sort $(wildcard rtl/slice/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
BENCH_TB  := $(shell cat tb/mkc_tb.f)

# Kit cells that the clock gate and clock multiplexer wrappers instantiate
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_LIBS  := $(addprefix -v $(BENCH_CELLS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)

# One entry per run, plusargs joined by commas
BENCH_RUNS := test=basic \
              test=workload \
              test=merge \
              test=invalidate \
              test=parking \
              test=errors \
              test=pages \
              test=reset_core \
              test=reset_ring \
              test=reset_both \
              test=bist,verilator+rand+reset+2,verilator+seed+1 \
              test=random,seed=1

BENCH_EXE := $(BENCH_BUILD)/verilator/Vmkc_tb

.PHONY: bench bench-build bench-4state bench-pipes1 bench-pipes1-build bench-slice bench-slice-pipes1

# ============================================================================
# Two-state runs, built as sign-off builds them
# ============================================================================

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_TB) tb/mkc_tb.f
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mkc_tb -j 4 \
	  --Mdir $(BENCH_BUILD)/verilator $(BENCH_LIBS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_BUILD)/verilator.log 2>&1 || (tail -30 $(BENCH_BUILD)/verilator.log; exit 1)

# The runs go side by side, BENCH_JOBS at a time, each under its own time
# limit, and the whole set must end within BENCH_WALL seconds, as the
# requirements ask of the twelve runs together. A run passes when it exits
# cleanly and its last own line is BENCH PASS. Lines starting with "- " are
# the simulator's closing report.
BENCH_JOBS ?= 6
BENCH_WALL ?= 40

bench: $(BENCH_EXE)
	@start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do echo $$run; done | \
	  xargs -P $(BENCH_JOBS) -I RUN sh -c ' \
	    args="+$$(echo RUN | sed "s/,/ +/g")"; \
	    log=$(BENCH_BUILD)/$$(echo RUN | tr ",=" "_-").log; \
	    begin=$$(date +%s.%N); \
	    timeout $(BENCH_LIMIT) $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    echo "$$? $$(echo "$$(date +%s.%N) - $$begin" | bc)" > $$log.status'; \
	wall=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_BUILD)/$$(echo $$run | tr ',=' '_-').log; \
	  status=$$(cut -d' ' -f1 $$log.status 2>/dev/null || echo 1); \
	  seconds=$$(cut -d' ' -f2 $$log.status 2>/dev/null || echo 0); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-22s %-4s %6.2f s  %s\n' "$$args" $$verdict $$seconds "$$(grep -m1 '%Error' $$log | cut -c1-160)"; \
	  grep '^FIGURE' $$log | sed 's/^/                       /'; \
	  rm -f $$log.status; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	printf 'wall time %.1f s for %d runs, %d at a time (limit %s s)\n' $$wall $$((passed + failed)) $(BENCH_JOBS) $(BENCH_WALL); \
	over=$$(echo "$$wall > $(BENCH_WALL)" | bc); \
	if [ $$over -eq 1 ]; then echo "BENCH FAIL: the runs together took over $(BENCH_WALL) s"; fi; \
	test $$failed -eq 0 && test $$over -eq 0

# ============================================================================
# Four-state runs
# ============================================================================

bench-4state:
	@mkdir -p $(BENCH_BUILD)/4state
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_BUILD)/4state/$$(echo $$run | tr ',=' '_-').log; \
	  $(SIM) $(SIM_BENCH_FLAGS) $(BENCH_LIBS) \
	    $(BENCH_RTL) -f tb/mkc_tb.f $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-22s %s\n' "$$args" $$verdict; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Runs with one pipe per slice
# ============================================================================

# The same runs on a copy of the design package with PIPES = 1 and nothing
# else changed, in a build folder of its own.
PIPES1_BUILD := build/tb_pipes1
PIPES1_PKG   := $(PIPES1_BUILD)/mkc_pkg.sv
PIPES1_RUNS  := $(BENCH_RUNS)
PIPES1_MAKE  := $(MAKE) --no-print-directory BENCH_BUILD=$(PIPES1_BUILD) \
                BENCH_RTL="$(PIPES1_PKG) $(filter-out rtl/mkc_pkg.sv,$(BENCH_RTL))"

$(PIPES1_PKG): rtl/mkc_pkg.sv
	@mkdir -p $(PIPES1_BUILD)
	sed -E 's/^( *localparam int PIPES *= *)2;/\11;/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 1 ] || ! grep -Eq '^ *localparam int PIPES *= *1;' $@; then \
	  echo "bench-pipes1: no line 'localparam int PIPES = 2;' in rtl/mkc_pkg.sv to change"; rm -f $@; exit 1; fi

bench-pipes1-build: $(PIPES1_PKG)
	@$(PIPES1_MAKE) bench-build

bench-pipes1: $(PIPES1_PKG)
	@$(PIPES1_MAKE) BENCH_RUNS="$(PIPES1_RUNS)" bench

# ============================================================================
# Slice bench at its own pins
# ============================================================================

SLICE_BENCH_RTL := $(filter-out rtl/top/%,$(BENCH_RTL))
SLICE_BENCH_EXE := $(BENCH_BUILD)/slice/Vmkc_slice_tb

$(SLICE_BENCH_EXE): $(SLICE_BENCH_RTL) tb/mkc_slice_tb.sv
	@mkdir -p $(BENCH_BUILD)/slice
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mkc_slice_tb -j 4 \
	  --Mdir $(BENCH_BUILD)/slice $(BENCH_LIBS) $(SLICE_BENCH_RTL) tb/mkc_slice_tb.sv \
	  > $(BENCH_BUILD)/slice.log 2>&1 || (tail -30 $(BENCH_BUILD)/slice.log; exit 1)

# From registers of zeros and of ones, as the mutant check starts its runs
bench-slice: $(SLICE_BENCH_EXE)
	@for start in zeros ones; do \
	  log=$(BENCH_BUILD)/slice/run_$$start.log; \
	  if [ $$start = ones ]; then args=+verilator+rand+reset+1; else args=; fi; \
	  timeout $(BENCH_LIMIT) $(SLICE_BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
	    echo "slice bench from $$start: FAIL $$(grep -m1 '%Error' $$log | cut -c1-160)"; exit 1; \
	  fi; \
	  echo "slice bench from $$start: pass"; \
	done

bench-slice-pipes1: $(PIPES1_PKG)
	@$(PIPES1_MAKE) bench-slice
