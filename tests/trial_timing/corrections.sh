#!/usr/bin/env bash
# usage: tests/trial_timing/corrections.sh RAW_MODEL_DIR REFERENCE_DIR
# scripts/model_corrections.py is run on the func model at SS and the pin figures of a finished
# scripts/model_views.sh run, then on bad inputs: a figure left out, a figure that does not parse, a pin
# that the model lacks, a group that the script does not read and a brace left open. Each must fail
# with its own message.
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 RAW_MODEL_DIR REFERENCE_DIR" >&2
  exit 2
fi
raw=$(realpath "$1")/pombal_btb_func_ss.lib
flat=$(realpath "$2")/pins_flat_func_ss.csv
model=$(realpath "$2")/pins_raw_func_ss.csv
project=$(realpath "$(dirname "$0")/../..")
python=${PYTHON:-python3}
work=$(mktemp -d /tmp/model_corrections_test.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL model corrections test: $*" >&2
  exit 1
}

for file in "$raw" "$flat" "$model"; do
  [[ -f $file ]] || fail "$file not found"
done

run() {
  local name=$1 raw_model=$2 flat_figures=$3
  "$python" "$project/scripts/model_corrections.py" --raw "$raw_model" --flat "$flat_figures" --model "$model" \
    --name pombal_btb_func_ss --late "$work/late.lib" --early "$work/early.lib" > "$work/$name.txt" 2>&1
}

expect() {
  local name=$1 raw_model=$2 flat_figures=$3 line=$4
  if run "$name" "$raw_model" "$flat_figures"; then
    fail "$name: the corrections passed"
  fi
  grep -qF -- "$line" "$work/$name.txt" || fail "$name: failed, but not on '$line': $(cat "$work/$name.txt")"
  echo "$name: fails on '$line', as it must"
}

run good "$raw" "$flat" || fail "good inputs: $(cat "$work/good.txt")"
sed 's/^/good inputs: /' "$work/good.txt"

grep -v '^req_valid,input_hold,' "$flat" > "$work/missing.csv"
expect "missing figure" "$raw" "$work/missing.csv" "differ in their keys"

sed 's/^\(req_valid,input_setup,,\).*/\1n\/a/' "$flat" > "$work/unparsed.csv"
expect "unparsed figure" "$raw" "$work/unparsed.csv" "req_valid input_setup reads 'n/a'"

"$python" - "$raw" "$work/no_pin.lib" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'    pin\("req_valid"\) \{.*?\n    \}\n', "", text, count=1, flags=re.S)
if count != 1:
    sys.exit("pin req_valid not found")
open(sys.argv[2], "w").write(text)
PY
expect "pin missing from the model" "$work/no_pin.lib" "$flat" "pin req_valid has figures but is not in the model"

sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising;\n        rise_power(scalar) {\n          values("1.0");\n        }/' \
  "$raw" > "$work/power.lib"
expect "unread group" "$work/power.lib" "$flat" "tables ['rise_power'] not understood"

sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising {/' "$raw" > "$work/brace.lib"
expect "open brace" "$work/brace.lib" "$flat" "'{' in the value of attribute timing_type"

echo "PASS: the corrections failed on each bad input"
