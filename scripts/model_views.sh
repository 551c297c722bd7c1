#!/usr/bin/env bash
# usage: scripts/model_views.sh REV VIEWS_DIR VIEWS_WORK
# The raw models of VIEWS_WORK/lib are timed on the stand-in top against the flat block, and moved pin by
# pin to the flat figures into the late and early models of VIEWS_DIR/lib.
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

# reference figures: flat and raw models on the stand-in top, by block pin
start=$SECONDS
RAW_MODELS=$work/lib PIN_FIGURES=1 "$project/scripts/trial_timing.sh" "$revision" "$views" standin "$reference" \
  arrival flat raw || fail "reference timing failed"

# late and early models
mkdir -p "$views/lib"
for mode in func shift; do
  for corner in ss ff; do
    name=pombal_btb_${mode}_$corner
    "$python" "$project/scripts/model_corrections.py" --raw "$work/lib/$name.lib" \
      --flat "$reference/pins_flat_${mode}_$corner.csv" --model "$reference/pins_raw_${mode}_$corner.csv" \
      --name "$name" --late "$views/lib/${name}_late.lib" --early "$views/lib/${name}_early.lib" \
      --report "$work/corrections_${mode}_$corner.txt" || fail "corrections of $name failed"
  done
done
echo "characterization and corrections: $((SECONDS - start)) s"

# the corrected models on the same stand-in, which they must match
"$project/scripts/trial_timing.sh" "$revision" "$views" standin "$reference" model compare \
  || fail "the late and early models differ from flat timing on the stand-in top"
