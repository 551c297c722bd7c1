#!/bin/bash
# compare_builds.py against copies of one build with one fault each, which must fail, and against
# the build itself, which must pass
set -u
build=$1
revision=$2
work=$3
design=pombal_btb_rev$revision
rm -rf "$work"
status=0

copy() {
  local name=$1
  mkdir -p "$work/$name/results/asap7/$design/eco" "$work/$name/logs/asap7/$design"
  ln -s "$(realpath "$build/logs/asap7/$design/base")" "$work/$name/logs/asap7/$design/base"
  for file in 6_final.v 6_final.def 6_final.spef 6_final.gds; do
    ln -s "$(realpath "$build/results/asap7/$design/eco/$file")" "$work/$name/results/asap7/$design/eco/$file"
  done
}

expect() {
  local want=$1 name=$2
  python3 scripts/compare_builds.py "$build" "$work/$name" --revision "$revision" > "$work/$name.log" 2>&1
  local result=$?
  if { [ "$want" = pass ] && [ $result -eq 0 ]; } || { [ "$want" = fail ] && [ $result -ne 0 ]; }; then
    echo "ok      $name"
  else
    echo "WRONG   $name (exit $result)"
    tail -3 "$work/$name.log"
    status=1
  fi
}

copy same
expect pass same

# one coordinate of the first boundary moved by one database unit
copy gds_moved
target=$work/gds_moved/results/asap7/$design/eco/6_final.gds
rm "$target"
python3 - "$build/results/asap7/$design/eco/6_final.gds" "$target" <<'PYTHON'
import struct
import sys
data = bytearray(open(sys.argv[1], "rb").read())
index = 0
while True:
    length, kind = struct.unpack(">HH", data[index:index + 4])
    if kind == 0x1003:
        value = struct.unpack(">i", data[index + 4:index + 8])[0]
        data[index + 4:index + 8] = struct.pack(">i", value + 1)
        break
    index += length
open(sys.argv[2], "wb").write(data)
PYTHON
expect fail gds_moved

# a GDS cut short
copy gds_truncated
target=$work/gds_truncated/results/asap7/$design/eco/6_final.gds
rm "$target"
head -c 100000 "$build/results/asap7/$design/eco/6_final.gds" > "$target"
expect fail gds_truncated

# one capacitance of the parasitics changed, beside a new date line
copy spef_changed
target=$work/spef_changed/results/asap7/$design/eco/6_final.spef
rm "$target"
awk '/^\*DATE/ {print "*DATE \"later\""; next} /^\*CAP/ {cap = 1} cap && /^[0-9]+ / && !done {$NF = $NF * 2; done = 1} {print}' \
  "$build/results/asap7/$design/eco/6_final.spef" > "$target"
expect fail spef_changed

# a netlist missing
copy netlist_missing
rm "$work/netlist_missing/results/asap7/$design/eco/6_final.v"
expect fail netlist_missing

exit $status
