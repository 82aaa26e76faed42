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

# A project check whose miss stands in signoff/pending under ci.NAME is run
# and printed, and does not stop the landing.
is_listed() {
  [ -f signoff/pending ] && grep -q "^ci\.$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "=== $name: FAIL, listed in signoff/pending as ci.$name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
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
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "=== $name: FAIL, listed in signoff/pending as ci.$name ($seconds s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.out

# Lock
step lock signoff lock

# Function runs on six threads, beside the flow on four
(
  quiet_step function_top signoff_step build/ci/function_top signoff/mkc_top.toml \
    --only lock,design,bench,mutants -j 6
  quiet_step function_slice signoff_step build/ci/function_slice signoff/mkc_slice.toml \
    --only lock,design,bench,mutants -j 6
) &
functions=$!

# Flow at full size, as far as it goes
step flow_slice make -s ci-flow-slice
step flow_top make -s ci-flow-top
step flow_gate python3 scripts/flow_gate.py
step flow_gate_bad make -s check-flow-gate-bad
step nested_pins_bad make -s check-nested-pins-bad
step collars_bad make -s check-collars-bad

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
