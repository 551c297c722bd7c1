#!/usr/bin/env bash
# usage: scripts/model_views.sh REV VIEWS_DIR VIEWS_WORK
# The raw models of VIEWS_WORK/lib are timed on the stand-in top against the flat block, and moved pin by
# pin to the flat figures into the late and early models of VIEWS_DIR/lib, at the nominal point and at
# two transitions of the clock ports and of the data inputs.
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 REV VIEWS_DIR VIEWS_WORK" >&2
  exit 2
fi
revision=$1
views=$(realpath "$2")
work=$(realpath "$3")
project=$(realpath "$(dirname "$0")/..")
python=${PYTHON:-python3}
reference=$work/reference

fail() {
  echo "FAIL model views: $*" >&2
  exit 1
}

# Besides the SDC's BUFx2, the clock ports take two transitions and the data inputs two, each set with
# no driving cell, so that the slope of every arc on its pin transition is the block's own response. The
# routed tops of release 1.0 give about 36 ps at clk and 26 ps at res_entry[9] at SS, against 24 and 13 ps
# from BUFx2, and the higher points stand for a longer wire of the chip. Every data input is set at once,
# since each pin's own slack is taken.
clock_transitions="30 90"
data_transitions="20 60"

# reference figures: flat and raw models on the stand-in top, by block pin
start=$SECONDS
RAW_MODELS=$work/lib PIN_FIGURES=1 CLOCK_TRANSITIONS=$clock_transitions DATA_TRANSITIONS=$data_transitions \
  "$project/scripts/trial_timing.sh" "$revision" \
  "$views" standin "$reference" arrival flat raw || fail "reference timing failed"

# late and early models
mkdir -p "$views/lib"
for mode in func shift; do
  for corner in ss ff; do
    name=pombal_btb_${mode}_$corner
    points=()
    for value in $clock_transitions; do
      points+=(--point "${value}ps" "$reference/pins_flat_${mode}_${corner}_clock_${value}ps.csv" \
        "$reference/pins_raw_${mode}_${corner}_clock_${value}ps.csv")
    done
    for value in $data_transitions; do
      points+=(--data-point "${value}ps" "$reference/pins_flat_${mode}_${corner}_data_${value}ps.csv" \
        "$reference/pins_raw_${mode}_${corner}_data_${value}ps.csv")
    done
    "$python" "$project/scripts/model_corrections.py" --raw "$work/lib/$name.lib" \
      --flat "$reference/pins_flat_${mode}_$corner.csv" --model "$reference/pins_raw_${mode}_$corner.csv" \
      --transitions "$reference/clock_pins_raw_${mode}_$corner.csv" \
      --data-transitions "$reference/data_pins_raw_${mode}_$corner.csv" "${points[@]}" \
      --name "$name" --late "$views/lib/${name}_late.lib" --early "$views/lib/${name}_early.lib" \
      --report "$work/corrections_${mode}_$corner.txt" || fail "corrections of $name failed"
  done
done
echo "characterization and corrections: $((SECONDS - start)) s"

# the corrected models on the same stand-in, which they must match at the nominal point and in slope
PIN_FIGURES=1 CLOCK_TRANSITIONS=$clock_transitions DATA_TRANSITIONS=$data_transitions "$project/scripts/trial_timing.sh" "$revision" \
  "$views" standin \
  "$reference" model compare || fail "the late and early models differ from flat timing on the stand-in top"
"$python" "$project/scripts/trial_timing.py" points --out "$reference" --revision "$revision" \
  --clock-points $(printf '%sps ' $clock_transitions) --data-points $(printf '%sps ' $data_transitions) \
  || fail "the late and early models differ from flat timing by block pin on the stand-in top"
echo "model views: $((SECONDS - start)) s"
