#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Integration steps run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

listed=0

# A step passes on exit 0. The project's checks exit 0 with the verdict
# OPEN when every item that fails is listed in signoff/pending and no worse
# than the figure that its row gives, as sign-off does; such a step is
# counted as listed.
count() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ] && grep -Eq '^(CHECK [[:alnum:]_]+|SIGNOFF) OPEN' "build/ci/$name.out"; then
    listed=$((listed + 1))
    echo "=== $name: pass, with misses listed in signoff/pending ($seconds s)"
  elif [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@" 2>&1 | tee "build/ci/$name.out"
  count "$name" "${PIPESTATUS[0]}" $((SECONDS - start))
}

# A sign-off run passes on PASS, OPEN or PARTIAL and fails on FAIL or ERROR.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -40 "$out.log"
  return $status
}

# A step in the background writes its log and its exit status and time.
# It is counted once it has been waited for.
quiet_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.out" 2>&1
  echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

collect() {
  local name=$1
  local status=1
  local seconds=0
  echo "=== $name"
  cat "build/ci/$name.out" 2>/dev/null
  [ -f "build/ci/$name.status" ] && read -r status seconds < "build/ci/$name.status"
  count "$name" "$status" "$seconds"
}

mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.out

# Lock
step lock signoff lock

# Function runs on six threads, beside the flow on four
(
  quiet_step function_top signoff_step build/ci/function_top signoff/mkc_top.toml \
    --only lock,design,bench,coverage,mutants -j 6
  quiet_step function_slice signoff_step build/ci/function_slice signoff/mkc_slice.toml \
    --only lock,design,bench,coverage,mutants -j 6
) &
functions=$!

# Flow at full size, as far as it goes
step flow_slice make -s ci-flow-slice
step flow_top make -s ci-flow-top
step flow_gate python3 scripts/flow_gate.py
step flow_gate_bad make -s check-flow-gate-bad
step nested_pins_bad make -s check-nested-pins-bad
step collars_bad make -s check-collars-bad
step floorplan_bad make -s check-floorplan-bad
step flat_timing_bad make -s check-flat-timing-bad
step bench_pipes1 make -s bench-pipes1
step bench_slice make -s bench-slice bench-slice-pipes1

wait $functions
collect function_top
collect function_slice

# Equivalence of each level's last netlist, and flat timing of the whole
step lec_slice make -s lec-slice
step lec_top make -s lec-top
step flat_timing make -s flat-timing

# Constraints and taps on the placed layouts
step early_slice signoff_step build/ci/early_slice signoff/mkc_slice.toml --early build/flow/mkc_slice/5_place.def
step early_top signoff_step build/ci/early_top signoff/mkc_top.toml --early build/flow/mkc_top/5_place.def

# Floorplan and scan targets
step floorplan make -s check-floorplan
step scan make -s check-scan

echo
for name in "${failed_steps[@]}"; do
  echo "failed: $name"
done
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
