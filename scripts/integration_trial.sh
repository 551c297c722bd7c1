#!/usr/bin/env bash
# usage: integration_trial.sh REV VIEWS_DIR OUT_DIR   (REV a or b; env THREADS, default 4)
set -euo pipefail

if [ $# -ne 3 ] || { [ "$1" != a ] && [ "$1" != b ]; }; then
  echo "usage: $0 a|b VIEWS_DIR OUT_DIR" >&2
  exit 2
fi
revision=$1
root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$root/tests/cases/trial_rev$revision
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
: "${FLOW_HOME:?FLOW_HOME is not set}"

# views of the revision, given as its own folder or as the folder above
views=$2
if [ ! -f "$views/pombal_btb.lef" ] && [ -f "$views/rev$revision/pombal_btb.lef" ]; then
  views=$views/rev$revision
fi
for view in pombal_btb.lef pombal_btb.gds pombal_btb_pins.csv; do
  if [ ! -f "$views/$view" ]; then
    echo "integration trial: no $view in $views" >&2
    exit 1
  fi
done
views=$(cd "$views" && pwd)
mkdir -p "$3"
out=$(cd "$3" && pwd)
rm -f "$out"/trial.odb "$out"/trial.def "$out"/trial.v "$out"/trial_top.spef "$out"/trial.gds \
  "$out"/route_drc.rpt "$out"/route_summary.txt "$out"/trial_report.txt "$out"/trial.png

# committed top against the views and the floorplan
if ! cmp -s "$views/pombal_btb_pins.csv" "$case_dir/pombal_btb_pins.csv"; then
  echo "integration trial: the pin table of $views differs from $case_dir/pombal_btb_pins.csv;" \
    "regenerate the case with scripts/trial_top.py" >&2
  diff "$case_dir/pombal_btb_pins.csv" "$views/pombal_btb_pins.csv" | head -10 >&2 || true
  exit 1
fi
python3 - "$root" "$revision" "$case_dir/m7_blockages.csv" <<'EOF'
import csv
import sys
import tomllib
from pathlib import Path

root, revision, committed = sys.argv[1:]
sys.path.insert(0, str(Path(root) / "flow"))
from floorplan import Floorplan

plan = Floorplan(tomllib.loads((Path(root) / "flow" / "floorplan.toml").read_text()))
expected = [(round(left, 3), round(right, 3)) for left, right in plan.m7_reservation(revision)]
with open(committed, newline="") as handle:
    found = [(round(float(row["x_min"]), 3), round(float(row["x_max"]), 3)) for row in csv.DictReader(handle)]
if found != expected:
    sys.exit(f"integration trial: {committed} differs from the floorplan's M7 reservation; regenerate the case")
EOF
regen=$out/regenerated
rm -rf "$regen"
python3 "$root/scripts/trial_top.py" --pins "$views/pombal_btb_pins.csv" --stripes "$case_dir/m7_blockages.csv" \
  --lef "$views/pombal_btb.lef" --out "$regen" > /dev/null
if ! diff -r "$case_dir" "$regen" > "$out/regenerated.diff"; then
  echo "integration trial: $case_dir differs from the top generated from $views (see $out/regenerated.diff);" \
    "regenerate the case with scripts/trial_top.py" >&2
  exit 1
fi

# route
status=0
THREADS=$threads TRIAL_CASE=$case_dir TRIAL_VIEWS=$views TRIAL_OUT=$out \
  openroad -no_init -no_splash -exit "$root/flow/trial_route.tcl" > "$out/route.log" 2>&1 || status=$?
grep -E "^TRIAL|DRT-0198|ERROR|GRT-0096" "$out/route.log" || true

# merged GDS of the top and the block
if [ -f "$out/trial.def" ]; then
  "$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
    --output "$out/klayout.lyt" --reference-dir "$out" \
    --lef-files "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" "$views/pombal_btb.lef" > /dev/null
  # the kit has no layout of the SRAM, so its cell stays empty in the block's GDS
  GDS_ALLOW_EMPTY='fakeram_256x64$' klayout -zz -rd design_name=pombal_btb_trial -rd in_def="$out/trial.def" -rd in_files="$views/pombal_btb.gds" \
    -rd seal_file= -rd layer_map= -rd out_file="$out/trial.gds" -rd tech_file="$out/klayout.lyt" \
    -rm "$FLOW_HOME/util/def2stream.py" > "$out/stream.log" 2>&1 || status=1
fi

# picture
if [ -f "$out/trial.odb" ]; then
  QT_QPA_PLATFORM=offscreen ODB_FILE=$out/trial.odb IMAGE_FILE=$out/trial.png \
    openroad -no_init -no_splash -gui "$root/flow/trial_image.tcl" > "$out/image.log" 2>&1 || status=1
fi

# report
{
  echo "revision $revision"
  echo "views $views"
  cat "$out/route_summary.txt" 2>/dev/null || echo "route_status no summary"
  if [ -f "$out/route_drc.rpt" ]; then
    echo "route_violations $(grep -c 'violation type:' "$out/route_drc.rpt" || true)"
  else
    echo "route_violations no report"
  fi
  grep -E "GRT-0018" "$out/route.log" | tail -1 || true
  grep -E "Total wire length =" "$out/route.log" | tail -1 || true
  if [ -f "$out/trial.odb" ]; then
    openroad -python -exit -no_splash "$root/scripts/check_trial.py" "$out" --revision "$revision" \
      --only connect 2>&1 | grep -E "^(PASS|FAIL) integration" || echo "connections not checked"
  fi
} > "$out/trial_report.txt"
cat "$out/trial_report.txt"
exit $status
