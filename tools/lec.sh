#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lec.sh
# Equivalence of a level's netlist with its RTL
# ----------------------------------------------------------------------------

# Words: level (mkc_slice or mkc_top), netlist, optional gate swap case.
set -euo pipefail

level=$1
netlist=$2
swap_case=${3:-}

SYNTH=${SYNTH:-gatesyn}
LEC=${LEC:-eqcheck}
LEC_BUILD=${LEC_BUILD:-build/lec}
LEC_BUDGET=${LEC_BUDGET:-600}
LEC_THREADS=${LEC_THREADS:-4}
LEC_RESETS=${LEC_RESETS:-}
LEC_RESET_CYCLES=${LEC_RESET_CYCLES:-0}
FLOW_BUILD=${FLOW_BUILD:-build/flow}

fail() {
  echo "lec $level: $*" >&2
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "constraints/$level.sdc" ] || fail "no constraints/$level.sdc"
hints=$FLOW_BUILD/$level/stages
[ -f "$hints/hints.lec" ] || fail "no synthesis stages in $hints"

# ============================================================================
# Sources, boxes and libraries from the flow settings
# ============================================================================

settings=$(tclsh <<EOF
source flow/common.cfg.tcl
source flow/$level.cfg.tcl
puts [list \$rtl_files]
puts [list \$rtl_blackboxes]
puts [list [concat [kit_libs SS] [lmap cell \$macro_cells { string cat \$platform_dir/lib/NLDM/\$cell.lib }]]]
EOF
)
read -r -a rtl_files <<< "$(sed -n 1p <<< "$settings" | tr -d '{}')"
read -r -a boxes <<< "$(sed -n 2p <<< "$settings" | tr -d '{}')"
read -r -a libs <<< "$(sed -n 3p <<< "$settings" | tr -d '{}')"
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in flow/$level.cfg.tcl"
[ ${#libs[@]} -gt 0 ] || fail "no libraries"

# Every clock of the level's constraints, all modes together
mapfile -t clocks < <(grep -ho 'create_clock[^[]*\[get_ports [A-Za-z_0-9]*' constraints/$level.sdc \
  | awk '{print $NF}' | sort -u)
[ ${#clocks[@]} -gt 0 ] || fail "no clock in constraints/$level.sdc"

# ============================================================================
# Reference and job
# ============================================================================

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
mkdir -p "$LEC_BUILD/$level"
run_dir=$(realpath "$LEC_BUILD/$level")
rm -rf "$run_dir/in" "$run_dir/report.json" "$run_dir/eqcheck.log" "$run_dir/verdict.txt"
mkdir -p "$run_dir/in"
cp -r "$hints" "$run_dir/in/stages"

lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
box_words=()
for box in "${boxes[@]}"; do
  box_words+=(--blackbox "$box")
done

# scan_out is driven 0 in the RTL and by the chains in the netlist, so it
# leaves both sides. scan_en is held low, which turns every scan flop back
# into its functional register.
$SYNTH ref --top "$level" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
  -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings" "${rtl_files[@]}" \
  > "$run_dir/ref.log" 2>&1 || { tail -20 "$run_dir/ref.log"; fail "reference not written"; }

# The synthesis stages name the black boxes without defining them, so each
# stage copy takes the reference's box definitions at its end.
if [ -s "$run_dir/in/ref.v.boxes" ]; then
  while read -r kind stage file module; do
    [ "$kind" = stage ] || continue
    [ -f "$run_dir/in/stages/$file" ] && cat "$run_dir/in/ref.v.boxes" >> "$run_dir/in/stages/$file"
  done < "$run_dir/in/stages/ladder.txt"
fi

swap_words=()
if [ -n "$swap_case" ]; then
  [ -f "$swap_case" ] || fail "no case $swap_case"
  swap_words=(--swap-first $(grep -v "^#" "$swap_case"))
fi

reset_words=()
for reset in $LEC_RESETS; do
  reset_words+=(--reset "$reset")
done

clock_words=()
for clock in "${clocks[@]}"; do
  clock_words+=(--clock "$clock")
done
python3 tools/lec_job.py --top "$level" --netlist "$netlist" --copy "$run_dir/in/net.v" \
  --reference "$run_dir/in/ref.v" --hints "$run_dir/in/stages" --job "$run_dir/job.yaml" \
  --report report.json --log eqcheck.log --relative-to "$run_dir" \
  "${clock_words[@]}" "${lib_words[@]}" --remove-port scan_out --zero scan_en \
  --budget "$LEC_BUDGET" --threads "$LEC_THREADS" "${swap_words[@]}" \
  "${reset_words[@]}" --reset-cycles "$LEC_RESET_CYCLES"

# ============================================================================
# Check
# ============================================================================

start=$(date +%s)
status=0
(cd "$run_dir" && $LEC --config job.yaml > run.out 2>&1) || status=$?
elapsed=$(( $(date +%s) - start ))

verdict=$(grep -h 'Verdict:' "$run_dir/run.out" | tail -1 | sed 's/^.*\] //')
[ -n "$verdict" ] || verdict="no verdict line (exit $status)"
{
  echo "netlist  $netlist"
  echo "clocks   ${clocks[*]}"
  echo "seconds  $elapsed"
  echo "exit     $status"
  echo "$verdict"
} | tee "$run_dir/verdict.txt"

# Only exit 0 is a proof. 1 is a difference, 2 no answer within budget.
exit $status
