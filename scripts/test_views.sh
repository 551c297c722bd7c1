#!/bin/bash
set -u
views=$1
work=$2
revision=$3
tech_lef=$4
cases=$work/tests
rm -rf "$cases"
mkdir -p "$cases"
passed=0
failed=0

expect() {
  local want=$1 label=$2
  shift 2
  "$@" > "$cases/last.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ]; }; then
    echo "ok      $label"
    passed=$((passed + 1))
  else
    echo "WRONG   $label (exit $status)"
    tail -5 "$cases/last.log"
    failed=$((failed + 1))
  fi
}

# abstract: the bloated one obstructs the reserved stripes and the pins, and release 1.0's cut only the stripes
expect fail "abstract check on the bloated abstract" \
  python3 scripts/abstract_lef.py "$work/pombal_btb_bloated.lef" --revision "$revision" --tech-lef "$tech_lef"
python3 - "$work/pombal_btb_bloated.lef" "$revision" "$cases/stripes_only.lef" <<'PYTHON'
import sys
from pathlib import Path
sys.path.insert(0, "scripts")
import abstract_lef
text = Path(sys.argv[1]).read_text()
body, rects = abstract_lef.obstruction_rects(text)
rects = abstract_lef.cut(rects, abstract_lef.planned_stripes(sys.argv[2]))
Path(sys.argv[3]).write_text(text[:body.start()] + abstract_lef.write_obstructions(rects) + text[body.end():])
PYTHON
expect fail "abstract check on the stripes cut alone" \
  python3 scripts/abstract_lef.py "$cases/stripes_only.lef" --revision "$revision" --tech-lef "$tech_lef"
expect pass "abstract check on the delivered abstract" \
  python3 scripts/abstract_lef.py "$views/pombal_btb.lef" --revision "$revision" --tech-lef "$tech_lef" \
  --blockages "$work/m7_blockages.csv"
expect fail "abstract check against the other revision's stripes" \
  python3 scripts/abstract_lef.py "$views/pombal_btb.lef" --revision "$([ "$revision" = a ] && echo b || echo a)" \
  --tech-lef "$tech_lef" --blockages "$work/m7_blockages.csv"

# abstract: one pin shape on each pin layer moved under the obstruction beside it
for layer in M4 M5 M9; do
  python3 - "$views/pombal_btb.lef" "$layer" "$cases/moved_$layer.lef" <<'PYTHON'
import re
import sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
pattern = rf"(LAYER {sys.argv[2]} ;\s+RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)"
found = next(re.finditer(pattern, text[:text.index("  OBS")]))
values = [float(value) for value in found.groups()[1:]]
shift = {"M5": 0.04, "M9": 0.5 - values[0]}.get(sys.argv[2], 0.0)
lift = 0.04 if sys.argv[2] == "M4" else 0.0
moved = f"{values[0] + shift:g} {values[1] + lift:g} {values[2] + shift:g} {values[3] + lift:g}"
Path(sys.argv[3]).write_text(text[:found.start(2)] + moved + text[found.end(5):])
PYTHON
  expect fail "abstract check with a $layer pin moved against its obstruction" \
    python3 scripts/abstract_lef.py "$cases/moved_$layer.lef" --revision "$revision" --tech-lef "$tech_lef"
done

# timing models: each corner's block figures against the other corner's model
for mode in func shift; do
  expect fail "$mode model at FF against the block at SS" \
    python3 scripts/check_models.py --model "$work/lib/pombal_btb_${mode}_ff.lib" --block "$work/block_${mode}_slow.csv" \
    --sdc "$views/constraints/$mode.sdc" --title "$mode, FF model against the block at SS"
  expect fail "$mode model at SS against the block at FF" \
    python3 scripts/check_models.py --model "$work/lib/pombal_btb_${mode}_ss.lib" --block "$work/block_${mode}_fast.csv" \
    --sdc "$views/constraints/$mode.sdc" --title "$mode, SS model against the block at FF"
done
expect fail "func model at SS against the shift block at SS" \
  python3 scripts/check_models.py --model "$work/lib/pombal_btb_func_ss.lib" --block "$work/block_shift_slow.csv" \
  --sdc "$views/constraints/shift.sdc" --title "func model against the shift block"

# GDS: a macro cell without shapes, then one with a shape
python3 - "$cases" <<'PYTHON'
import sys
import klayout.db as db
for name, filled in (("stub", False), ("filled", True)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("pombal_btb")
    macro = layout.create_cell("fakeram_256x64")
    if filled:
        macro.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 16.72, 42))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(10, 10)))
    layout.write(f"{sys.argv[1]}/{name}.gds")
open(f"{sys.argv[1]}/macros.txt", "w").write("fakeram_256x64=1\n")
PYTHON
expect fail "GDS check on an empty SRAM cell" \
  python3 scripts/check_gds.py "$cases/stub.gds" --top pombal_btb --macros "$cases/macros.txt"
expect pass "GDS check on an SRAM cell with layout" \
  python3 scripts/check_gds.py "$cases/filled.gds" --top pombal_btb --macros "$cases/macros.txt"
expect pass "GDS check on an empty SRAM cell, its layout waived" \
  python3 scripts/check_gds.py "$cases/stub.gds" --top pombal_btb --macros "$cases/macros.txt" --no-layout fakeram_256x64
expect fail "GDS check on a wrong macro count, the SRAM layout waived" \
  python3 scripts/check_gds.py "$cases/filled.gds" --top pombal_btb --macros "$work/macros.txt" --no-layout fakeram_256x64
expect fail "GDS check on a wrong macro count" \
  python3 scripts/check_gds.py "$cases/filled.gds" --top pombal_btb --macros "$work/macros.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
