#!/usr/bin/env bash
# usage: tests/trial_timing/stitch.sh VIEWS_DIR TRIAL_DIR
# scripts/stitch_spef.py joins the block's port nets to the routed top's nets, then runs on bad inputs: a
# block SPEF without the D_NET of a connected port, a line that it cannot read in either SPEF, and a top
# SPEF whose net reaches one block pin twice. Each must fail with its own message.
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 VIEWS_DIR TRIAL_DIR" >&2
  exit 2
fi
views=$(realpath "$1")
trial=$(realpath "$2")
project=$(realpath "$(dirname "$0")/../..")
python=${PYTHON:-python3}
work=$(mktemp -d /tmp/stitch_spef_test.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL stitch test: $*" >&2
  exit 1
}

for file in "$views/pombal_btb.spef" "$views/pombal_btb.v" "$trial/trial_top.spef"; do
  [[ -f $file ]] || fail "$file not found"
done

run() {
  local name=$1 block=$2 top=$3
  "$python" "$project/scripts/stitch_spef.py" --block-spef "$block" --block-netlist "$views/pombal_btb.v" \
    --top-spef "$top" --instance u_block --out "$work/$name.spef" > "$work/$name.txt" 2>&1
}

expect() {
  local name=$1 block=$2 top=$3 line=$4
  if run "$name" "$block" "$top"; then
    fail "$name: the stitch passed"
  fi
  grep -qF -- "$line" "$work/$name.txt" || fail "$name: failed, but not on '$line': $(cat "$work/$name.txt")"
  echo "$name: fails on '$line', as it must"
}

run good "$views/pombal_btb.spef" "$trial/trial_top.spef" || fail "good inputs: $(cat "$work/good.txt")"
sed 's/^/good inputs: /' "$work/good.txt"
grep -q '^\*D_NET req_ready ' "$work/good.spef" || fail "good inputs: no D_NET req_ready in the stitched SPEF"

# the D_NET of req_ready taken out of the block SPEF
"$python" - "$views/pombal_btb.spef" "$work/no_net.spef" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
index = re.search(r"^(\*\d+) req_ready$", text, re.M).group(1)
text, count = re.subn(r"^\*D_NET " + re.escape(index) + r" .*?^\*END\n", "", text, count=1, flags=re.M | re.S)
if count != 1:
    sys.exit("D_NET of req_ready not found")
open(sys.argv[2], "w").write(text)
PY
expect "missing D_NET" "$work/no_net.spef" "$trial/trial_top.spef" "no D_NET for port req_ready"

# an inductance section, which the stitcher does not read
sed '0,/^\*RES$/s//*INDUC\n1 clk *1 0.1\n*RES/' "$trial/trial_top.spef" > "$work/induc.spef"
expect "unread line" "$views/pombal_btb.spef" "$work/induc.spef" "'*INDUC' not understood"

# req_valid's top net joined to the block pin twice
"$python" - "$trial/trial_top.spef" "$work/twice.spef" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r"^\*I (\*\d+:req_valid) I .*$", text, re.M)
if not pin:
    sys.exit("pin req_valid not found")
text = text.replace(pin.group(0), pin.group(0) + "\n" + pin.group(0), 1)
open(sys.argv[2], "w").write(text)
PY
expect "pin reached twice" "$views/pombal_btb.spef" "$work/twice.spef" "port req_valid is reached by two top nets"

echo "PASS: the stitch failed on each bad input"
