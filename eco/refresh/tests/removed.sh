#!/usr/bin/env bash
# The ECO-wire check's list of removed nets on bad lists, each of which must fail: an empty list
# (the nets that the ECO took out are then missing without a reason), a list that names a net the
# ECO kept, and a list that names a net the database never held. The good list must pass. The
# list of route attempts is then tried with one net left out of the last attempt's nets, which must
# fail as well.
# Usage: tests/eco/removed.sh RESULTS_DIR WORK_DIR   (the refresh variant's results folder)
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$1
work=$2
mkdir -p "$work"
check() {
  openroad -python -exit -no_splash "$root/scripts/check_eco_wires.py" --before "$results/6_0_refresh_in.odb" \
    --after "$results/6_1_fill.odb" --nets "$results/6_0_eco_nets.txt" --routed-list "${2:-$results/6_0_eco_routed_list.txt}" \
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
# the route attempts with one net of the last attempt left out of every attempt's nets (leaving it
# out of the last one only can pass, since an earlier attempt can have routed it the same way)
listing="$results/6_0_eco_routed_list.txt"
[ -s "$listing" ] || { echo "FAIL no route attempts listed in $results"; exit 1; }
last_nets=$(tail -1 "$listing" | awk '{print $2}')
left_out=$(head -1 "$results/$last_nets")
: > "$work/short_routed_list.txt"
while read -r db nets; do
  grep -vxF -- "$left_out" "$results/$nets" > "$work/short_$nets"
  echo "$results/$db $work/short_$nets" >> "$work/short_routed_list.txt"
done < "$listing"
if check "$results/6_0_refresh_removed_nets.txt" "$work/short_routed_list.txt"; then
  echo "FAIL bad routed list ($left_out left out of every attempt) passed"
  status=1
else
  cp "$work/6_0_refresh_removed_nets.txt.log" "$work/short_routed_list.log"
  echo "PASS bad routed list ($left_out left out of every attempt) fails: $(grep -m1 '^FAIL' "$work/short_routed_list.log")"
fi
exit $status
