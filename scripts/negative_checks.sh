#!/bin/bash
# Every project check run on a bad input of its own, which it must fail for the planted fault
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD

# Sub-makes get only the variables given here, not those of a calling make.
unset MAKEFLAGS MFLAGS MAKELEVEL
export CHECK_JOBS=${CHECK_JOBS:-4}
python=/usr/bin/python3
# NEGATIVE_DIR is a folder relative to the checkout.
negative=${NEGATIVE_DIR:-build/negative}
placed_odb=build/blaj_bsa/placed.odb
placed_netlist=build/checks/netlist/placed.v
final_odb=build/blaj_bsa/final.odb
views=${NEGATIVE_VIEWS:-build/views}
limit=${NEGATIVE_TIMEOUT:-3600}
mkdir -p "$negative"

missed=0
caught=0

# A FAIL line that names the planted fault is a catch. A pass, a crash, a
# time-out or a failure for another reason is a miss.
judge() {
  local check=$1 seconds=$2 line=$3 pattern=$4 detail=${5:-}
  if [[ $line == FAIL* ]] && grep -qE -- "$pattern" <<< "$line"; then
    echo "caught $check: ${line#FAIL $check: }${detail:+ ($detail)}; $seconds s"
    caught=$((caught + 1))
  else
    echo "MISSED $check: ${line:-no result line}${detail:+ ($detail)}; $seconds s"
    missed=$((missed + 1))
  fi
}

cannot_run() {
  echo "MISSED $1: bad input not made, $2"
  missed=$((missed + 1))
}

need() {
  local file
  for file in "$@"; do
    [ -e "$file" ] || { echo "$file not found"; return 1; }
  done
}

# Bad inputs are replaced only when their content changes, so that make
# keeps a testbench built from them.
keep_if_same() {
  if cmp -s "$1.new" "$1"; then
    rm "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

started=$(date +%s)

# model self-check, exp2 tables truncated instead of rounded to nearest even
check_numbers() {
  local work=$negative/check_numbers start line detail
  rm -rf "$work"
  mkdir -p "$work/model"
  cp model/*.py "$work/model/"
  sed -i 's/value.to_integral_value(rounding=decimal.ROUND_HALF_EVEN)/value.to_integral_value(rounding=decimal.ROUND_DOWN)/' \
    "$work/model/bsa_tables.py"
  cmp -s model/bsa_tables.py "$work/model/bsa_tables.py" && { cannot_run check_numbers "the table rounding was not found"; return; }

  start=$(date +%s)
  timeout "$limit" $python "$work/model/check_numbers.py" > "$work/run.log" 2>&1
  line=$(grep -E '^FAIL' "$work/run.log" | tail -1)
  detail=$(grep -m1 '^exp2 tables FAIL' "$work/run.log" | sed 's/^exp2 tables FAIL: //')
  judge check_numbers $(( $(date +%s) - start )) "$line" '^FAIL: .*exp2 tables' "$detail"
}

# generated cases, one expected beat of the quarter-load case one bit off
gen_cases() {
  local work=$negative/gen_cases start line
  rm -rf "$work"
  mkdir -p "$work"
  cp -r tests/cases "$work/cases"
  $python - "$work/cases/quarter/expect.hex" <<'EOF' || { cannot_run gen_cases "expect.hex not edited"; return; }
import sys
path = sys.argv[1]
lines = open(path, encoding="ascii").read().splitlines()
beat = lines[100]
lines[100] = beat[:-1] + format(int(beat[-1], 16) ^ 1, "x")
open(path, "w", encoding="ascii").write("\n".join(lines) + "\n")
EOF

  start=$(date +%s)
  timeout "$limit" $python model/gen_cases.py --check --out "$work/cases" > "$work/run.log" 2>&1
  line=$(grep -E '^(FAIL|cases match)' "$work/run.log" | head -1)
  judge gen_cases $(( $(date +%s) - start )) "$line" '^FAIL: quarter/expect\.hex: differs'
}

# floorplan, one west stream pin moved to the east edge
check_floorplan() {
  local work=$negative/check_floorplan start status line detail
  mkdir -p "$work"
  need $placed_odb > "$work/prepare.log" || { cannot_run check_floorplan "$(cat "$work/prepare.log")"; return; }
  rm -f "$work/pin_moved.odb"
  cat > "$work/pin_moved.tcl" <<EOF
read_db $placed_odb
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set die [\$block getDieArea]
set pin [lindex [[lindex [[\$block findBTerm {s_axis_tdata[17]}] getBPins] 0] getBoxes] 0]
set x [expr {([\$die xMax] - [\$pin getDX] / 2.0) / \$dbu}]
set y [expr {([\$pin yMin] + [\$pin yMax]) / 2.0 / \$dbu}]
place_pin -pin_name {s_axis_tdata[17]} -layer [[\$pin getTechLayer] getName] -location [list \$x \$y] \\
  -pin_size [list [expr {[\$pin getDX] / double(\$dbu)}] [expr {[\$pin getDY] / double(\$dbu)}]]
write_db $work/pin_moved.odb
EOF
  openroad -no_init -threads 1 -exit "$work/pin_moved.tcl" > "$work/prepare.log" 2>&1
  [ -f "$work/pin_moved.odb" ] || { cannot_run check_floorplan "see $work/prepare.log"; return; }

  start=$(date +%s)
  timeout "$limit" make --no-print-directory check_floorplan CHECK_ODB="$work/pin_moved.odb" > "$work/run.log" 2>&1
  status=$?
  line=$(grep -E '^(FAIL|ERROR)' "$work/run.log" | paste -sd';' | sed 's/  */ /g')
  [ -z "$line" ] && line=$(grep -E '^check_floorplan:' "$work/run.log")
  [ $status -eq 0 ] && line="PASS ${line:-(exit 0)}"
  detail=$(grep -m1 ' on the .* edge, planned ' "$work/run.log" | sed 's/^ *//')
  judge check_floorplan $(( $(date +%s) - start )) "$line" '^FAIL pins on their edges 1 of [0-9]+ misplaced$' "$detail"
}

# SLVT share, the score lanes swapped to SLVT masters
slvt() {
  local work=$negative/slvt start
  mkdir -p "$work"
  need $placed_odb > "$work/prepare.log" || { cannot_run slvt "$(cat "$work/prepare.log")"; return; }
  rm -f "$work/score_slvt.odb"
  cat > "$work/score_slvt.tcl" <<EOF
read_db $placed_odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_score/* [\$inst getName]]} {
    continue
  }
  if {![regsub {_ASAP7_75t_[RL]\$} [[\$inst getMaster] getName] _ASAP7_75t_SL name]} {
    continue
  }
  set master [\$db findMaster \$name]
  if {\$master ne "NULL" && [\$inst swapMaster \$master]} {
    incr swapped
  }
}
puts "swapped \$swapped cells to SLVT"
write_db $work/score_slvt.odb
EOF
  openroad -no_init -threads 1 -exit "$work/score_slvt.tcl" > "$work/prepare.log" 2>&1
  [ -f "$work/score_slvt.odb" ] || { cannot_run slvt "see $work/prepare.log"; return; }

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk slvt CHECKS="$work" ODB="$work/score_slvt.odb" \
    > "$work/run.log" 2>&1
  judge slvt $(( $(date +%s) - start )) "$(cat "$work/slvt.txt" 2>/dev/null)" \
    '^FAIL slvt: [0-9]+ of [0-9]+ cells SLVT \((2[5-9]\.|[3-9][0-9]\.)'
}

# four-state run, m_axis_tlast without its reset
xcheck() {
  local work=$negative/xcheck start detail
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp rtl/*.v "$work/rtl/"
  sed -i "/^      m_axis_tlast <= 1'b0;\$/d" "$work/rtl/bsa_out.v"
  [ "$(diff rtl/bsa_out.v "$work/rtl/bsa_out.v" | grep -c '^<')" -eq 1 ] \
    || { cannot_run xcheck "the reset of m_axis_tlast was not found"; return; }

  start=$(date +%s)
  XCHECK_RTL="$(ls "$work"/rtl/*.v | paste -sd' ')" timeout "$limit" \
    make --no-print-directory -f scripts/checks.mk xcheck CHECKS="$work" > "$work/run.log" 2>&1
  detail=$(grep -m1 '^XCHECK unknown:' "$work/xcheck/run.log" 2>/dev/null | sed 's/^XCHECK unknown: /first: /')
  judge xcheck $(( $(date +%s) - start )) "$(cat "$work/xcheck.txt" 2>/dev/null)" \
    '^FAIL xcheck: a control output was unknown after reset' "$detail"
}

# scan shift, the scan enable of one chain flop tied low
scan_shift() {
  local work=$negative/scan_shift start detail
  mkdir -p "$work"
  need $placed_netlist > "$work/prepare.log" || { cannot_run scan_shift "$(cat "$work/prepare.log")"; return; }
  $python - $placed_netlist "$work/scan_enable_cut.v.new" <<'EOF' > "$work/prepare.log" 2>&1 \
    || { cannot_run scan_shift "see $work/prepare.log"; return; }
import sys
text = open(sys.argv[1], encoding="ascii").read()
flop = "\\u_sched/a_diag$_SDFFE_PP0P_ "
begin = text.index(flop)
end = text.index(";", begin)
statement = text[begin:end]
assert statement.count(".SE(scan_en)") == 1, statement
open(sys.argv[2], "w", encoding="ascii").write(text[:begin] + statement.replace(".SE(scan_en)", ".SE(1'b0)") + text[end:])
EOF
  keep_if_same "$work/scan_enable_cut.v"

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk scan_shift CHECKS="$work" \
    NETLIST="$work/scan_enable_cut.v" > "$work/run.log" 2>&1
  detail=$(grep -E '^SCAN chain [0-9]+: .*[1-9][0-9]* wrong' "$work/scan/run.log" 2>/dev/null | head -1 | sed 's/^SCAN //')
  judge scan_shift $(( $(date +%s) - start )) "$(cat "$work/scan_shift.txt" 2>/dev/null)" \
    '^FAIL scan_shift: 1 chains do not shift' "$detail"
}

# output latency, the column stream into the output unit three cycles late
latency() {
  local work=$negative/latency tree=$negative/latency/tree start item
  rm -rf "$tree"
  mkdir -p "$tree/rtl"
  for item in scripts tb models model tests; do
    ln -s "$root/$item" "$tree/$item"
  done
  for item in rtl/*; do
    ln -s "$root/$item" "$tree/$item"
  done
  rm "$tree/rtl/blaj_bsa.v"
  $python - rtl/blaj_bsa.v "$work/blaj_bsa.v.new" <<'EOF' > "$work/prepare.log" 2>&1 \
    || { cannot_run latency "see $work/prepare.log"; return; }
import re
import sys
text = open(sys.argv[1], encoding="ascii").read()
signals = (("pv_valid", 1), ("pv_col", 6), ("pv_acc", 32), ("pv_rinv", 32),
           ("pv_last", 1), ("pv_seq_first", 1), ("pv_ahead", 1))
lines = ["  // column stream three cycles late"]
for name, width in signals:
    lines.append(f"  reg  [{width - 1}:0] {name}_late1, {name}_late2, {name}_late3;")
lines += ["", "  always @(posedge clk) begin", "    if (rst) begin"]
for name, width in signals:
    lines += [f"      {name}_late{stage} <= {width}'d0;" for stage in (1, 2, 3)]
lines += ["    end else begin"]
for name, _ in signals:
    lines += [f"      {name}_late1 <= {name};", f"      {name}_late2 <= {name}_late1;", f"      {name}_late3 <= {name}_late2;"]
lines += ["    end", "  end", "", ""]
anchor = "  // east output\n"
head, tail = text.split(anchor)
tail, count = re.subn(r"\.(pv_\w+)(\s*)\((pv_\w+)\)", r".\1\2(\3_late3)", tail)
assert count == len(signals), count
open(sys.argv[2], "w", encoding="ascii").write(head + "\n".join(lines) + anchor + tail)
EOF
  keep_if_same "$work/blaj_bsa.v"
  cp -p "$work/blaj_bsa.v" "$tree/rtl/blaj_bsa.v"

  start=$(date +%s)
  (cd "$tree" && timeout "$limit" make --no-print-directory -f scripts/checks.mk latency CHECKS="$root/$work") \
    > "$work/run.log" 2>&1
  judge latency $(( $(date +%s) - start )) "$(cat "$work/latency.txt" 2>/dev/null)" \
    '^FAIL latency: (1[5-9]|[2-9][0-9]) cycles, over the bound of 14'
}

# power ratios, the enables of the valid-qualified pipeline stages stuck high
# Tying every enable high is no power fault, because most gates are also the
# load enables of their registers and the bench fails first. These stages
# carry their valid beside them, so their registers may load on every edge.
# The two softmax gates that the bench watches for edges are left out, since
# the bench would then fail first.
power() {
  local work=$negative/power start
  mkdir -p "$work"
  need $placed_odb $placed_netlist > "$work/prepare.log" || { cannot_run power "$(cat "$work/prepare.log")"; return; }
  $python - $placed_netlist "$work/pipelines_ungated.v.new" <<'EOF' > "$work/prepare.log" 2>&1 \
    || { cannot_run power "see $work/prepare.log"; return; }
import re
import sys
gates = ("u_pv/u_lane_gate", "u_pv/u_scale1_gate", "u_pv/u_tree_gate", "u_pv/u_scale2_gate",
         "u_pv/u_sum_gate", "u_pv/u_scale3_gate", "u_pv/u_add_gate", "u_pv/u_magnitude_gate",
         "u_pv/u_normalize_gate", "u_pv/u_result_gate", "u_score/u_product_gate", "u_score/u_partial_gate",
         "u_out/u_product_gate", "u_out/u_normal_gate")
text = open(sys.argv[1], encoding="ascii").read()
for gate in gates:
    begin = text.index(f"\\{gate}/u_icg ")
    end = text.index(";", begin)
    statement, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", text[begin:end])
    assert count == 1, gate
    text = text[:begin] + statement + text[end:]
open(sys.argv[2], "w", encoding="ascii").write(text)
EOF
  keep_if_same "$work/pipelines_ungated.v"

  # The placed database has no extracted parasitics, so SPEF names no file.
  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk power CHECKS="$work" \
    NETLIST="$work/pipelines_ungated.v" ODB=$placed_odb SPEF="$work/none.spef" > "$work/run.log" 2>&1
  judge power $(( $(date +%s) - start )) "$(cat "$work/power.txt" 2>/dev/null)" \
    '^FAIL power: idle [0-9.]+ mW \((15\.[1-9]|1[6-9]\.[0-9]|[2-9][0-9]\.[0-9]|[1-9][0-9]{2}\.[0-9])%, limit 15%\)'
}

# hand-off abstract, one west stream pin moved to the east edge
view_check_lef() {
  local work=$negative/view_check_lef start
  mkdir -p "$work"
  need $final_odb "$views/blaj_bsa.lef" > "$work/prepare.log" || { cannot_run view_check "$(cat "$work/prepare.log")"; return; }
  $python - "$views/blaj_bsa.lef" "$work/pin_moved.lef" <<'EOF' > "$work/prepare.log" 2>&1 \
    || { cannot_run view_check "see $work/prepare.log"; return; }
import re
import sys
lines = open(sys.argv[1], encoding="ascii").read().split("\n")
width = next(float(line.split()[1]) for line in lines if line.strip().startswith("SIZE "))
begin = lines.index("  PIN s_axis_tdata[17]")
end = lines.index("  END s_axis_tdata[17]")
moved = 0
for index in range(begin, end):
    found = re.match(r"(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", lines[index])
    if found:
        left, bottom, right, top = (float(value) for value in found.groups()[1:])
        assert left == 0.0, lines[index]
        lines[index] = f"{found.group(1)}{width - right:.4f} {bottom:.4f} {width:.4f} {top:.4f} ;"
        moved += 1
assert moved > 0
open(sys.argv[2], "w", encoding="ascii").write("\n".join(lines))
EOF

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk view_check CHECKS="$work" VIEW_PARTS=lef \
    ODB=$final_odb LEF="$work/pin_moved.lef" > "$work/run.log" 2>&1
  judge view_check $(( $(date +%s) - start )) "$(cat "$work/view_check.txt" 2>/dev/null)" \
    '^FAIL view_check: lef: [0-9]+ faults, s_axis_tdata\[17\] on the east edge, planned west'
}

# slow timing model, the setup table of one west stream input 50 ps late
view_check_liberty() {
  local work=$negative/view_check_liberty start
  mkdir -p "$work"
  need $final_odb "$views/blaj_bsa_ss.lib" "$views/blaj_bsa_ss_min.lib" > "$work/prepare.log" \
    || { cannot_run view_check "$(cat "$work/prepare.log")"; return; }
  $python - "$views/blaj_bsa_ss.lib" "$work/arc_late.lib" <<'EOF' > "$work/prepare.log" 2>&1 \
    || { cannot_run view_check "see $work/prepare.log"; return; }
import re
import sys
lines = open(sys.argv[1], encoding="ascii").read().split("\n")
index = lines.index('    pin("s_axis_tdata[5]") {')
while "timing_type : setup_rising;" not in lines[index]:
    index += 1
while "values(" not in lines[index]:
    index += 1
found = re.match(r'(\s+values\(")([^"]+)("\);)', lines[index])
late = ", ".join(f"{float(value) + 50.0:.5f}" for value in found.group(2).split(","))
lines[index] = f"{found.group(1)}{late}{found.group(3)}"
open(sys.argv[2], "w", encoding="ascii").write("\n".join(lines))
EOF

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk view_check CHECKS="$work" VIEW_PARTS=ss \
    ODB=$final_odb LIBERTY_ss="$work/arc_late.lib" LIBERTY_MIN_ss="$views/blaj_bsa_ss_min.lib" > "$work/run.log" 2>&1
  judge view_check $(( $(date +%s) - start )) "$(cat "$work/view_check.txt" 2>/dev/null)" \
    '^FAIL view_check: ss: 4 arcs apart, latest setup s_axis_tdata\[5\] rise against clk at 10: model -?[0-9.]+, flat'
}

# earliest timing model that carries the latest clock-to-output, as the
# models before release 1.0.1 did
view_check_earliest() {
  local work=$negative/view_check_earliest start
  mkdir -p "$work"
  need $final_odb "$views/blaj_bsa_ss.lib" > "$work/prepare.log" || { cannot_run view_check "$(cat "$work/prepare.log")"; return; }
  sed 's/^library (blaj_bsa_ss) {$/library (blaj_bsa_ss_min) {/' "$views/blaj_bsa_ss.lib" > "$work/latest_only.lib"

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk view_check CHECKS="$work" VIEW_PARTS=ss \
    ODB=$final_odb LIBERTY_ss="$views/blaj_bsa_ss.lib" LIBERTY_MIN_ss="$work/latest_only.lib" > "$work/run.log" 2>&1
  judge view_check $(( $(date +%s) - start )) "$(cat "$work/view_check.txt" 2>/dev/null)" \
    '^FAIL view_check: ss: [0-9]+ arcs apart, earliest output .* against clk at 4: model [0-9.]+, flat'
}

# clock insertion, the slow corner's parasitics missing
clock_insertion() {
  local work=$negative/clock_insertion start
  mkdir -p "$work"
  need $final_odb > "$work/prepare.log" || { cannot_run clock_insertion "$(cat "$work/prepare.log")"; return; }
  rm -f "$work/missing.spef"

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk clock_insertion CHECKS="$work" CLOCK_CORNERS=ss \
    ODB=$final_odb SPEF_ss="$work/missing.spef" > "$work/run.log" 2>&1
  judge clock_insertion $(( $(date +%s) - start )) "$(cat "$work/clock_insertion.txt" 2>/dev/null)" \
    '^FAIL clock_insertion: ss: .*missing\.spef not found'
}

memory_views() {
  local work=$negative/memory_views start
  mkdir -p "$work/kit"
  local kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  # the kit's 256x128 view with a read 12 ps slower
  { cp "$kit"/fakeregfile_128x64.lib "$kit"/fakeregfile_64x64.lib "$work/kit/" \
    && sed 's/"0.218, 0.218"/"0.230, 0.230"/' "$kit/fakeram_256x128.lib" > "$work/kit/fakeram_256x128.lib" \
    && grep -q '"0.230, 0.230"' "$work/kit/fakeram_256x128.lib"; } > "$work/prepare.log" 2>&1 \
    || { cannot_run memory_views "see $work/prepare.log"; return; }

  start=$(date +%s)
  timeout "$limit" make --no-print-directory -f scripts/checks.mk memory_views CHECKS="$work" \
    KIT_LIB_DIR="$root/$work/kit" > "$work/run.log" 2>&1
  judge memory_views $(( $(date +%s) - start )) "$(cat "$work/memory_views.txt" 2>/dev/null)" \
    '^FAIL memory_views: [0-9]+ of [0-9]+ figures differ .*u_fakeram_256x128/rd_out\[0\]'
}

# every case, or those named on the command line
for case in ${*:-check_numbers gen_cases check_floorplan slvt xcheck scan_shift latency power \
  view_check_lef view_check_liberty view_check_earliest clock_insertion memory_views}; do
  if declare -F "$case" > /dev/null; then
    $case
  else
    cannot_run "$case" "no such case"
  fi
done

echo "negative checks: $caught caught, $missed missed, $(( $(date +%s) - started )) s"
[ $missed -eq 0 ]
