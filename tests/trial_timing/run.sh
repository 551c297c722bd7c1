#!/usr/bin/env bash
# usage: tests/trial_timing/run.sh REV VIEWS_DIR RESULT_DIR
# The comparison of a finished scripts/trial_timing.sh run is repeated on bad inputs: a late func model at
# SS with every setup arc 20 ps later, an early func model at FF with every clock-to-output 20 ps earlier,
# a report with a figure left out, and one with a figure that does not parse. Each must make the check
# fail on exactly that figure. The transition points of a session are then tried with constraints that
# lack the drive line and with constraints that keep a driving cell on clk, and with one clock transition.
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
work=$(mktemp -d /tmp/trial_timing_test.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL trial timing test: $*" >&2
  exit 1
}

for file in slack_{model,flat}_{func,shift}_{ss,ff}.csv arrival_func_{ss,ff}.tcl libs_{SLOW,FAST}.txt top.txt; do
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

# transition points of a session on bad inputs
points_session() {
  local name=$1 sdc=$2 clock_points=$3 line=$4
  local folder=$work/$name
  mkdir -p "$folder"
  cp "$result"/arrival_func_ff.tcl "$folder/"
  read -r netlist spef < "$result/top.txt"
  local libs
  libs=$(sed -n "s/^FAST_LIB_FILES: //p" "$result/libs_FAST.txt")
  if TRIAL_STEP=model TRIAL_MODE=func TRIAL_CORNER=ff TRIAL_VIEWS=$views TRIAL_OUT=$folder TRIAL_LIBS="$libs" \
      TRIAL_MODEL_LATE=$views/lib/pombal_btb_func_ff_late.lib TRIAL_MODEL_EARLY=$views/lib/pombal_btb_func_ff_early.lib \
      TRIAL_NETLIST=$netlist TRIAL_SPEF=$spef TRIAL_SDC=$sdc TRIAL_PINS=1 TRIAL_CLOCK_TRANSITIONS="$clock_points" \
      TRIAL_DATA_TRANSITIONS="20 60" \
      sta -no_init -no_splash -threads 1 -exit "$project/scripts/trial_timing.tcl" > "$folder/model.log" 2>&1; then
    fail "$name: the sta session passed"
  fi
  grep -qF -- "$line" "$folder/model.log" || fail "$name: the session failed, but not on '$line': $(tail -3 "$folder/model.log")"
  echo "$name: the session fails on '$line', as it must"
}

grep -v '^set_driving_cell ' "$project/tests/cases/trial/func.sdc" > "$work/undriven.sdc"
points_session "no drive line" "$work/undriven.sdc" "30 90" "does not drive every input by BUFx2_ASAP7_75t_R in one line"
{ cat "$project/tests/cases/trial/func.sdc"; echo "set_driving_cell -lib_cell HB1xp67_ASAP7_75t_R -pin Y [get_ports clk]"; } \
  > "$work/clock_driven.sdc"
points_session "driving cell kept on clk" "$work/clock_driven.sdc" "30 90" "point 30ps: slew_max_rise of clk is"
points_session "one clock transition" "$project/tests/cases/trial/func.sdc" "30" "two clock and two data transitions expected"

echo "PASS: the check failed on each bad input"
