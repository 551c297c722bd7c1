#!/usr/bin/env bash
# usage: tests/trial_timing/run.sh REV VIEWS_DIR RESULT_DIR
# The comparison of a finished scripts/trial_timing.sh run is repeated on bad inputs: a late func model at
# SS with every setup arc 20 ps later, an early func model at FF with every clock-to-output 20 ps earlier,
# a report with a figure left out, and one with a figure that does not parse. Each must make the check
# fail on exactly that figure. The transition points of a session are then tried with constraints that
# lack the drive line, with constraints that keep a driving cell on clk, with a drive resistance on clk
# and on res_entry[9] that gives each edge exactly the point's transition, with no path from res_entry[9],
# and with one clock transition. The finished run's own sessions must have passed every point. A flat
# shift session is then tried with a clock gate's enable held at 1 by the constraints, which no port's
# buffers hold, and with a clock gate's clock arc disabled, which leaves its registers without a clock.
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 REV VIEWS_DIR RESULT_DIR" >&2
  exit 2
fi
revision=$1
views=$(realpath "$2")
result=$(realpath "$3")
project=$(realpath "$(dirname "$0")/../..")
python=${PYTHON:-python3}
work=$(mktemp -d "${TMPDIR:-/tmp}/trial_timing_test.XXXXXX")
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL trial timing test: $*" >&2
  exit 1
}

for file in slack_{model,flat}_{func,shift}_{ss,ff}.csv arrival_{func,shift}_{ss,ff}.tcl libs_{SLOW,FAST}.txt top.txt \
  trial_stitched.spef; do
  [[ -f $result/$file ]] || fail "$result/$file not found: run scripts/trial_timing.sh first"
done

compare() {
  local folder=$1
  "$python" "$project/scripts/trial_timing.py" compare --out "$folder" --revision "$revision" --top test \
    > "$folder/compare.txt" 2>&1 && return 0 || return 1
}

# a case passes when the check fails and names the planted fault, which the good report does not
expect() {
  local name=$1 folder=$2 line=$3
  if compare "$folder"; then
    fail "$name: the check passed"
  fi
  grep -qF -- "$line" "$folder/compare.txt" || fail "$name: the check failed, but not on '$line'"
  if grep -qF -- "$line" "$work/good/compare.txt"; then
    fail "$name: '$line' is reported on the good inputs too"
  fi
  echo "$name: the check fails on '$line', as it must"
}

mkdir "$work/good"
cp "$result"/slack_*.csv "$work/good/"
compare "$work/good" || true
grep -E '^(PASS|FAIL)' "$work/good/compare.txt" | sed 's/^/good inputs: /'

# one arc kind of one model moved by 20 ps, timed again on the top
shifted_run() {
  local name=$1 side=$2 corner=$3 kind=$4 amount=$5
  local folder=$work/$name
  mkdir "$folder"
  cp "$result"/slack_*.csv "$result"/arrival_*.tcl "$folder/"
  local late=$views/lib/pombal_btb_func_${corner}_late.lib
  local early=$views/lib/pombal_btb_func_${corner}_early.lib
  local model=$folder/pombal_btb_func_${corner}_$side.lib
  "$python" - "$project/scripts" "$views/lib/pombal_btb_func_${corner}_$side.lib" "$model" "$kind" "$amount" <<'PY'
import sys
sys.path.insert(0, sys.argv[1])
import model_corrections as liberty
source, target, kind, amount = sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
library = liberty.read_liberty(source)
count = 0
for cell in library.groups("cell"):
    for pin in liberty.pins_of(cell):
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") != kind:
                continue
            count += 1
            for table in timing.body:
                if table.kind == "group" and table.name in liberty.CONSTRAINT_TABLES + liberty.DELAY_TABLES:
                    liberty.shift_table(table, amount)
if count == 0:
    sys.exit(f"no {kind} arc in {source}")
open(target, "w").write(liberty.write_liberty(library))
print(f"moved {count} {kind} arcs by {amount:+g} ps")
PY
  [[ $side == late ]] && late=$model || early=$model
  read -r netlist spef < "$result/top.txt"
  local libraries=FAST
  [[ $corner == ss ]] && libraries=SLOW
  local libs
  libs=$(sed -n "s/^${libraries}_LIB_FILES: //p" "$result/libs_$libraries.txt")
  TRIAL_STEP=model TRIAL_MODE=func TRIAL_CORNER=$corner TRIAL_VIEWS=$views TRIAL_OUT=$folder TRIAL_LIBS="$libs" \
    TRIAL_MODEL_LATE=$late TRIAL_MODEL_EARLY=$early TRIAL_NETLIST=$netlist TRIAL_SPEF=$spef \
    TRIAL_SDC=$project/tests/cases/trial/func.sdc \
    sta -no_init -no_splash -threads 1 -exit "$project/scripts/trial_timing.tcl" > "$folder/model.log" 2>&1 \
    || fail "$name: the sta session failed, see $folder/model.log"
}

shifted_run late_setup late ss setup_rising 20
expect "late model, setup arcs 20 ps later" "$work/late_setup" "func ss fetch_inputs setup: model"
shifted_run early_output early ff rising_edge -20
expect "early model, clock to output 20 ps earlier" "$work/early_output" "func ff fetch_outputs hold: model"

# a figure left out of the flat report
mkdir "$work/missing"
cp "$result"/slack_*.csv "$work/missing/"
grep -v '^flat,constrained,shift,ff,apb_outputs,hold,' "$result/slack_flat_shift_ff.csv" > "$work/missing/slack_flat_shift_ff.csv"
expect "missing figure" "$work/missing" "shift ff apb_outputs hold: no figure from the flat run"

# a figure that does not parse
mkdir "$work/unparsed"
cp "$result"/slack_*.csv "$work/unparsed/"
sed -i 's/^\(model,constrained,func,ff,backend_inputs,setup,\).*/\1n\/a/' "$work/unparsed/slack_model_func_ff.csv"
expect "unparsed figure" "$work/unparsed" "backend_inputs setup reads 'n/a'"

# transition points of the finished run's sessions
for log in "$result"/{flat,raw,model}_{func,shift}_{ss,ff}.log; do
  [[ -f $log ]] || continue
  grep -q '^FAIL' "$log" && fail "$log: the good session failed"
  count=$(grep -c 'no driver delay$' "$log" || true)
  [[ $count -eq 8 ]] || fail "$log: $count of 8 port edges checked"
  checked=$((${checked:-0} + 1))
done
[[ ${checked:-0} -gt 0 ]] || fail "no session log of the transition points in $result"
echo "good inputs: every port edge of the $checked sessions without a driver delay"

# one session at FF on the finished run's top, with the transition points when they are given
session_run() {
  local name=$1 step=$2 mode=$3 sdc=$4 clock_points=$5
  local folder=$work/$name
  mkdir -p "$folder"
  cp "$result/arrival_${mode}_ff.tcl" "$folder/"
  read -r netlist spef < "$result/top.txt"
  local libs
  libs=$(sed -n "s/^FAST_LIB_FILES: //p" "$result/libs_FAST.txt")
  local points=()
  if [[ -n $clock_points ]]; then
    points=(TRIAL_PINS=1 TRIAL_CLOCK_TRANSITIONS="$clock_points" TRIAL_DATA_TRANSITIONS="20 60")
  fi
  env TRIAL_STEP="$step" TRIAL_MODE="$mode" TRIAL_CORNER=ff TRIAL_VIEWS="$views" TRIAL_OUT="$folder" TRIAL_LIBS="$libs" \
    TRIAL_MODEL_LATE="$views/lib/pombal_btb_${mode}_ff_late.lib" TRIAL_MODEL_EARLY="$views/lib/pombal_btb_${mode}_ff_early.lib" \
    TRIAL_NETLIST="$netlist" TRIAL_SPEF="$spef" TRIAL_STITCHED="$result/trial_stitched.spef" TRIAL_SDC="$sdc" "${points[@]}" \
    sta -no_init -no_splash -threads 1 -exit "$project/scripts/trial_timing.tcl" > "$folder/session.log" 2>&1
}

session_fails() {
  local name=$1 step=$2 mode=$3 sdc=$4 clock_points=$5 line=$6
  if session_run "$name" "$step" "$mode" "$sdc" "$clock_points"; then
    fail "$name: the sta session passed"
  fi
  local log=$work/$name/session.log
  grep -qF -- "$line" "$log" || fail "$name: the session failed, but not on '$line': $(tail -3 "$log")"
  echo "$name: the session fails on '$line', as it must"
}

# transition points of a model session on bad inputs
points_session() {
  session_fails "$1" model func "$2" "$3" "$4"
}

# A drive resistance sets an edge of cap times resistance and adds the same delay. A session at 1 kohm
# gives each edge's load, and the resistance that makes every edge exactly the point's transition then
# leaves the delay check alone to fail.
matched_drive() {
  local name=$1 port=$2 transition=$3
  local probe="$name, 1 kohm"
  { cat "$project/tests/cases/trial/func.sdc"; echo "set_drive 1 [get_ports {$port}]"; } > "$work/probe.sdc"
  points_session "$probe" "$work/probe.sdc" "30 90" "point 30ps: slew_max_rise of $port is"
  cp "$project/tests/cases/trial/func.sdc" "$work/matched.sdc"
  local side edge load
  for side in max min; do
    for edge in rise fall; do
      load=$(grep -F "point 30ps: slew_${side}_$edge of $port is " "$work/$probe/session.log" \
        | sed -n 's/.* is \([0-9.]*\) ps, .*/\1/p')
      [[ -n $load ]] || fail "$name: no $side $edge transition of $port at 1 kohm"
      echo "set_drive -$edge -$side $(awk -v t="$transition" -v s="$load" 'BEGIN {printf "%.9g", t / s}') [get_ports {$port}]" \
        >> "$work/matched.sdc"
    done
  done
  points_session "$name" "$work/matched.sdc" "30 90" "point 30ps: $port has a driver delay of"
  if grep "slew_" "$work/$name/session.log" | grep -qF " of $port is "; then
    fail "$name: the matched drive changed the transition of $port: $(grep "slew_" "$work/$name/session.log" | head -1)"
  fi
}

grep -v '^set_driving_cell ' "$project/tests/cases/trial/func.sdc" > "$work/undriven.sdc"
points_session "no drive line" "$work/undriven.sdc" "30 90" "does not drive every input by BUFx2_ASAP7_75t_R in one line"
{ cat "$project/tests/cases/trial/func.sdc"; echo "set_driving_cell -lib_cell HB1xp67_ASAP7_75t_R -pin Y [get_ports clk]"; } \
  > "$work/clock_driven.sdc"
points_session "driving cell kept on clk" "$work/clock_driven.sdc" "30 90" "point 30ps: slew_max_rise of clk is"
grep -qF "point 30ps: clk has a driver delay of" "$work/driving cell kept on clk/session.log" \
  || fail "driving cell kept on clk: the driver delay check did not fail"
matched_drive "drive on clk at the point's transition" clk 30
matched_drive "drive on res_entry[9] at the point's transition" "res_entry[9]" 20
{ cat "$project/tests/cases/trial/func.sdc"; echo "set_false_path -from [get_ports {res_entry[9]}]"; } > "$work/no_path.sdc"
points_session "no path from res_entry[9]" "$work/no_path.sdc" "30 90" "point 30ps: no line of clk in the path from res_entry[9]"
points_session "one clock transition" "$project/tests/cases/trial/func.sdc" "30" "two clock and two data transitions expected"

# held-open clock gates of a flat shift session on bad inputs
flat_session() {
  session_fails "$1" flat shift "$2" "" "$3"
}

first_gate='[lindex [get_cells -hierarchical -filter "ref_name =~ ICG*"] 0]'
{ cat "$project/tests/cases/trial/shift.sdc"
  echo "set_case_analysis 1 [get_pins -of_objects $first_gate -filter \"lib_pin_name == ENA\"]"; } > "$work/enable_held.sdc"
flat_session "a gate's enable held at 1" "$work/enable_held.sdc" "1 clock gate pins held at 1 by no port's buffers"
{ cat "$project/tests/cases/trial/shift.sdc"; echo "set_disable_timing -from CLK -to GCLK $first_gate"; } \
  > "$work/gate_disabled.sdc"
flat_session "a gate's clock arc disabled" "$work/gate_disabled.sdc" "register and SRAM clock pins in u_block without their active clock"

echo "PASS: the check failed on each bad input"
