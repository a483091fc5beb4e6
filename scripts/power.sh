#!/bin/bash
# Gate-level runs of the idle, quarter-load and sustained cases, and their power
set -uo pipefail

out=${1:?usage: power.sh OUTPUT_FOLDER GATE_BENCH ODB SPEF}
bench=${2:?}
export ODB=${3:?}
export SPEF=${4:?}
export CHECKS=$out ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work="$out/power"
mkdir -p "$work"
rm -f "$out/power.txt"

verdict() {
  echo "$1" | tee "$out/power.txt"
  exit 1
}

command -v openroad > /dev/null || verdict "FAIL power: openroad not found"
[ -x "$bench" ] || verdict "FAIL power: gate-level testbench $bench not found"
start=$(date +%s)

# Steady windows, in clk cycles: idle from 5 us, inside the idle run's own
# window; quarter load over one whole 4096-cycle pacing period, that of block 1;
# sustained over four pairs of the first sequence, once its first blocks
# (1, 2 and 3 pairs) have passed.
declare -A window=(
  [idle]="+trace_from_ns=5000 +trace_cycles=4096"
  [quarter]="+trace_after_west=4032 +trace_cycles=4096"
  [workload]="+trace_after_west=20480 +trace_cycles=4096"
)
failures=""
vcds=""
for run in idle quarter workload; do
  # shellcheck disable=SC2086
  timeout "${POWER_SIM_TIMEOUT:-1200}" "$bench" +test=$run +keep_going +period_ns=1.176 \
    +trace_vcd="$work/$run.vcd" ${window[$run]} > "$work/$run.log" 2>&1
  status=$?
  [ $status -eq 124 ] && verdict "FAIL power: the $run run timed out, see $work/$run.log"
  grep -q '^TRACE window_to_ns' "$work/$run.log" \
    || verdict "FAIL power: the $run run ended before its window closed (exit $status), see $work/$run.log"
  grep '^TRACE' "$work/$run.log" | sed "s/^/$run: /"
  first=$(grep -m1 '^BENCH FAIL' "$work/$run.log" | sed 's/^BENCH FAIL: //')
  [ -n "$first" ] && failures="$failures${failures:+, }$run ($first)"

  # The VCD reader takes a bracket in a scope name for a bus index, so the tree
  # buffers of the gated entry clocks (clkbuf_0_u_out/buffer[0].entry_clk) would
  # match no instance and get propagated activity. Escape the brackets.
  sed -i '1,/^\$enddefinitions/{/^ *\$scope module .*[][]/s/[][]/\\&/g}' "$work/$run.vcd" \
    || verdict "FAIL power: the scope names of $work/$run.vcd cannot be escaped"
  vcds="$vcds $work/$run.vcd"
done
sim_seconds=$(( $(date +%s) - start ))

[ -n "$failures" ] && export BENCH_FAILURE="the bench fails in the runs: $failures"
POWER_VCDS="${vcds# }" timeout "${POWER_STA_TIMEOUT:-1800}" \
  openroad -no_init -threads "${CHECK_JOBS:-4}" -exit scripts/power.tcl > "$work/power.log" 2>&1
status=$?
grep -E '^power' "$work/power.log"
[ -f "$out/power.txt" ] || verdict "FAIL power: OpenROAD ended without a result (exit $status), see $work/power.log"
cat "$out/power.txt"
echo "power: simulation $sim_seconds s, analysis $(( $(date +%s) - start - sim_seconds )) s"
[ $status -eq 0 ] && grep -q '^PASS' "$out/power.txt"
