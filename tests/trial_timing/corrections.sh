#!/usr/bin/env bash
# usage: tests/trial_timing/corrections.sh RAW_MODEL_DIR REFERENCE_DIR
# scripts/model_corrections.py is run on the func model at SS and the pin figures of a finished
# scripts/model_views.sh run, then on bad inputs: a figure left out, a figure that does not parse, a pin
# that the model lacks, a group that the script does not read, a brace left open, a clock point without
# its transition, a clock point at the nominal transition, a clock point's figure left out, one clock
# point alone, no data point, a data point without a pin's transition, a data point at the nominal
# transition and a data point's figure left out. Each must fail with its own message. The stand-in check
# by block pin (trial_timing.py points) is run on the finished run's figures and on copies with one model
# figure moved by 1 ps at one clock point and at one data point.
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 RAW_MODEL_DIR REFERENCE_DIR" >&2
  exit 2
fi
raw=$(realpath "$1")/pombal_btb_func_ss.lib
flat=$(realpath "$2")/pins_flat_func_ss.csv
model=$(realpath "$2")/pins_raw_func_ss.csv
transitions=$(realpath "$2")/clock_pins_raw_func_ss.csv
data_transitions=$(realpath "$2")/data_pins_raw_func_ss.csv
project=$(realpath "$(dirname "$0")/../..")
python=${PYTHON:-python3}
work=$(mktemp -d /tmp/model_corrections_test.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL model corrections test: $*" >&2
  exit 1
}

for file in "$raw" "$flat" "$model" "$transitions" "$data_transitions"; do
  [[ -f $file ]] || fail "$file not found"
done

# clock points of the reference run
drives=$(awk -F, 'NR > 1 && $1 != "nominal" {print $1}' "$transitions" | sort -u)
[[ -n $drives ]] || fail "no clock point besides the nominal one in $transitions"
points=()
for drive in $drives; do
  points+=(--point "$drive" "${flat%.csv}_clock_$drive.csv" "${model%.csv}_clock_$drive.csv")
  for file in "${flat%.csv}_clock_$drive.csv" "${model%.csv}_clock_$drive.csv"; do
    [[ -f $file ]] || fail "$file not found"
  done
done
first=${drives%%$'\n'*}

# data points of the reference run
data_drives=$(awk -F, 'NR > 1 && $1 != "nominal" {print $1}' "$data_transitions" | sort -u)
[[ -n $data_drives ]] || fail "no data point besides the nominal one in $data_transitions"
data_points=()
for drive in $data_drives; do
  data_points+=(--data-point "$drive" "${flat%.csv}_data_$drive.csv" "${model%.csv}_data_$drive.csv")
  for file in "${flat%.csv}_data_$drive.csv" "${model%.csv}_data_$drive.csv"; do
    [[ -f $file ]] || fail "$file not found"
  done
done
data_first=${data_drives%%$'\n'*}

run() {
  local name=$1 raw_model=$2 flat_figures=$3 clock_transitions=${4:-$transitions}
  local input_transitions=${5:-$data_transitions}
  shift $(($# < 5 ? $# : 5))
  local extra=("${points[@]}" "${data_points[@]}")
  [[ $# -gt 0 ]] && extra=("$@")
  "$python" "$project/scripts/model_corrections.py" --raw "$raw_model" --flat "$flat_figures" --model "$model" \
    --transitions "$clock_transitions" --data-transitions "$input_transitions" "${extra[@]}" \
    --name pombal_btb_func_ss --late "$work/late.lib" --early "$work/early.lib" > "$work/$name.txt" 2>&1
}

expect() {
  local name=$1 line=$2
  shift 2
  if run "$name" "$@"; then
    fail "$name: the corrections passed"
  fi
  grep -qF -- "$line" "$work/$name.txt" || fail "$name: failed, but not on '$line': $(cat "$work/$name.txt")"
  echo "$name: fails on '$line', as it must"
}

run good "$raw" "$flat" || fail "good inputs: $(cat "$work/good.txt")"
sed 's/^/good inputs: /' "$work/good.txt"

# each check table by clock and data transition, three points each way
"$python" - "$work/early.lib" <<'PY' || fail "the early model's hold table of res_entry[9] is not 3 by 3"
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r'pin\("res_entry\[9\]"\) \{(.*?)\n    \}\n', text, re.S).group(1)
hold = re.search(r'timing_type : hold_rising;\s*rise_constraint\((\w+)\) \{(.*?)\}', pin, re.S)
template = re.search(r'lu_table_template\(' + hold.group(1) + r'\) \{(.*?)\}', text, re.S).group(1)
assert "variable_1 : related_pin_transition" in template and "variable_2 : constrained_pin_transition" in template
rows = re.findall(r'"([^"]*)"', re.search(r'values\((.*?)\);', hold.group(2), re.S).group(1))
assert len(rows) == 3 and all(len(row.split(",")) == 3 for row in rows), rows
print(f"good inputs: res_entry[9] hold table {hold.group(1)}, 3 by 3: {' / '.join(rows)}")
PY

grep -v '^req_valid,input_hold,' "$flat" > "$work/missing.csv"
expect "missing figure" "differ in their keys" "$raw" "$work/missing.csv"

sed 's/^\(req_valid,input_setup,,\).*/\1n\/a/' "$flat" > "$work/unparsed.csv"
expect "unparsed figure" "req_valid input_setup reads 'n/a'" "$raw" "$work/unparsed.csv"

"$python" - "$raw" "$work/no_pin.lib" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'    pin\("req_valid"\) \{.*?\n    \}\n', "", text, count=1, flags=re.S)
if count != 1:
    sys.exit("pin req_valid not found")
open(sys.argv[2], "w").write(text)
PY
expect "pin missing from the model" "pin req_valid has figures but is not in the model" "$work/no_pin.lib" "$flat"

sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising;\n        rise_power(scalar) {\n          values("1.0");\n        }/' \
  "$raw" > "$work/power.lib"
expect "unread group" "tables ['rise_power'] not understood" "$work/power.lib" "$flat"

sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising {/' "$raw" > "$work/brace.lib"
expect "open brace" "'{' in the value of attribute timing_type" "$work/brace.lib" "$flat"

grep -v "^$first,pclk,rise," "$transitions" > "$work/no_transition.csv"
expect "clock point without its transition" "no rise transition at pclk for clock point $first" \
  "$raw" "$flat" "$work/no_transition.csv"

awk -F, -v OFS=, -v point="$first" '
  $1 == "nominal" {nominal[$2 "," $3] = $4 "," $5}
  {rows[NR] = $0; keys[NR] = $1; pins[NR] = $2 "," $3}
  END {
    for (i = 1; i <= NR; i++) {
      if (keys[i] == point) print point, pins[i], nominal[pins[i]]; else print rows[i]
    }
  }' "$transitions" > "$work/same_transition.csv"
expect "clock point at the nominal transition" "are 0.00 ps apart" "$raw" "$flat" "$work/same_transition.csv"

grep -v '^req_ready,output_setup,' "${flat%.csv}_clock_$first.csv" > "$work/point_missing.csv"
expect "clock point's figure left out" "point_missing.csv and" "$raw" "$flat" "$transitions" "$data_transitions" \
  --point "$first" "$work/point_missing.csv" "${model%.csv}_clock_$first.csv" "${data_points[@]}"

grep -v "^$first," "$transitions" > "$work/one_point.csv"
expect "one clock point alone" "two clock points besides the nominal one are needed" "$raw" "$flat" \
  "$work/one_point.csv" "$data_transitions" "${points[@]:4}" "${data_points[@]}"

expect "no data point" "two data points besides the nominal one are needed" "$raw" "$flat" "$transitions" \
  "$data_transitions" "${points[@]}"

grep -v "^$data_first,res_entry\[9\],fall," "$data_transitions" > "$work/no_data_transition.csv"
expect "data point without a pin's transition" "no fall transition at res_entry[9] for data point $data_first" \
  "$raw" "$flat" "$transitions" "$work/no_data_transition.csv"

awk -F, -v OFS=, -v point="$data_first" '
  $1 == "nominal" {nominal[$2 "," $3] = $4 "," $5}
  {rows[NR] = $0; keys[NR] = $1; pins[NR] = $2 "," $3}
  END {
    for (i = 1; i <= NR; i++) {
      if (keys[i] == point) print point, pins[i], nominal[pins[i]]; else print rows[i]
    }
  }' "$data_transitions" > "$work/same_data_transition.csv"
expect "data point at the nominal transition" "data points $data_first and nominal are 0.00 ps apart" \
  "$raw" "$flat" "$transitions" "$work/same_data_transition.csv"

grep -v '^res_entry\[9\],input_hold,' "${flat%.csv}_data_$data_first.csv" > "$work/data_missing.csv"
data_rest=()
for drive in $data_drives; do
  [[ $drive == "$data_first" ]] && continue
  data_rest+=(--data-point "$drive" "${flat%.csv}_data_$drive.csv" "${model%.csv}_data_$drive.csv")
done
expect "data point's figure left out" "data_missing.csv and" "$raw" "$flat" "$transitions" "$data_transitions" \
  "${points[@]}" --data-point "$data_first" "$work/data_missing.csv" "${model%.csv}_data_$data_first.csv" \
  "${data_rest[@]}"

# stand-in check by block pin
reference=$(realpath "$2")
revision=$(sed -n '1s/.*revision \([AB]\):.*/\1/p' "$reference/comparison.txt" | tr AB ab)
[[ -n $revision ]] || fail "no revision in $reference/comparison.txt"
mkdir "$work/points"
cp "$reference"/pins_flat_*.csv "$reference"/pins_model_*.csv "$work/points/"
"$python" "$project/scripts/trial_timing.py" points --out "$work/points" --revision "$revision" --clock-points $drives \
  --data-points $data_drives > "$work/points.txt" 2>&1 || fail "stand-in check by block pin: $(tail -3 "$work/points.txt")"
grep '^PASS' "$work/points.txt" | sed 's/^/good figures by block pin: /'
awk -F, -v OFS=, '$1 == "req_ready" && $2 == "output_setup" {$4 = sprintf("%.3f", $4 + 1)} {print}' \
  "$reference/pins_model_func_ss_clock_$first.csv" > "$work/points/pins_model_func_ss_clock_$first.csv"
if "$python" "$project/scripts/trial_timing.py" points --out "$work/points" --revision "$revision" --clock-points $drives \
    --data-points $data_drives > "$work/points.txt" 2>&1; then
  fail "stand-in check by block pin: passed with a model figure moved by 1 ps"
fi
line="func ss clock $(echo $drives | tr ' ' '\n' | head -1) to $(echo $drives | tr ' ' '\n' | tail -1): req_ready output_setup model less flat changes by"
grep -qF -- "$line" "$work/points.txt" || fail "stand-in check by block pin: failed, but not on '$line'"
echo "model figure moved by 1 ps: the stand-in check fails on '$line', as it must"

cp "$reference/pins_model_func_ss_clock_$first.csv" "$work/points/"
awk -F, -v OFS=, '$1 == "res_entry[9]" && $2 == "input_hold" {$4 = sprintf("%.3f", $4 + 1)} {print}' \
  "$reference/pins_model_func_ss_data_$data_first.csv" > "$work/points/pins_model_func_ss_data_$data_first.csv"
if "$python" "$project/scripts/trial_timing.py" points --out "$work/points" --revision "$revision" --clock-points $drives \
    --data-points $data_drives > "$work/points.txt" 2>&1; then
  fail "stand-in check by block pin: passed with a data point's model figure moved by 1 ps"
fi
line="func ss data $(echo $data_drives | tr ' ' '\n' | head -1) to $(echo $data_drives | tr ' ' '\n' | tail -1): res_entry[9] input_hold model less flat changes by"
grep -qF -- "$line" "$work/points.txt" || fail "stand-in check by block pin: failed, but not on '$line'"
echo "data point's model figure moved by 1 ps: the stand-in check fails on '$line', as it must"

echo "PASS: the corrections failed on each bad input"
