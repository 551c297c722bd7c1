#!/usr/bin/env bash
# The ECO-wire check's list of removed nets on bad lists, each of which must fail: an empty list
# (the nets that the ECO took out are then missing without a reason), a list that names a net the
# ECO kept, and a list that names a net the database never held. The good list must pass.
# Usage: tests/eco/removed.sh RESULTS_DIR WORK_DIR   (the refresh variant's results folder)
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$1
work=$2
mkdir -p "$work"
check() {
  openroad -python -exit -no_splash "$root/scripts/check_eco_wires.py" --before "$results/6_0_refresh_in.odb" \
    --after "$results/6_1_fill.odb" --nets "$results/6_0_eco_nets.txt" --routed "$results/6_0_eco_routed.odb" \
    --removed "$1" > "$work/$(basename "$1").log" 2>&1
}
[ -s "$results/6_0_refresh_removed_nets.txt" ] || { echo "FAIL no removed nets listed in $results"; exit 1; }
status=0
if check "$results/6_0_refresh_removed_nets.txt"; then
  echo "PASS good list: $(tail -1 "$work/6_0_refresh_removed_nets.txt.log")"
else
  echo "FAIL the good list fails, see $work/6_0_refresh_removed_nets.txt.log"
  status=1
fi
: > "$work/empty.txt"
kept=$(head -1 "$results/6_0_eco_nets.txt")
{ cat "$results/6_0_refresh_removed_nets.txt"; echo "$kept"; } > "$work/kept.txt"
{ cat "$results/6_0_refresh_removed_nets.txt"; echo "no_such_net_in_the_block"; } > "$work/unknown.txt"
for bad in empty kept unknown; do
  if check "$work/$bad.txt"; then
    echo "FAIL bad list $bad passed"
    status=1
  else
    echo "PASS bad list $bad fails: $(grep -m1 '^FAIL' "$work/$bad.txt.log")"
  fi
done
exit $status
