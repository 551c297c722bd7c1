#!/usr/bin/env bash
# Shifts a pattern through the eight scan chains of a netlist in Icarus and checks it at scan_out.
# Usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [BUILD_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given"
input=$(realpath -m "$1")
out=$(realpath -m "${2:-$root/build/gatesim/scan_shift}")
[ -f "$input" ] || fail "$input does not exist"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

netlist=$input
if [[ $input == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  netlist=$out/from_database.v
  ODB_FILE=$input NETLIST_FILE=$netlist openroad -no_init -exit "$root/scripts/write_netlist.tcl" \
    > "$out/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, see $out/write_netlist.log"
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
fi

# chains traced from the netlist
python3 "$root/scripts/gate_netlist.py" "$netlist" --out "$out" --chains | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains could not be traced, or a falling-edge flop follows a rising-edge one"

# The kit's sequential models carry specify paths that Icarus only reports on. Anything else
# that it reports is a failure.
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" "$root/tb/scan_shift_tb.sv" \
  -c "$out/sources.f" > "$out/build.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/build.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  fail "iverilog failed (exit $status), see $out/build.log"
fi

timeout 1200 vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -v '^\$finish\|\$finish called' "$out/simulation.log"
[ $status -eq 0 ] || fail "vvp exit $status, see $out/simulation.log"
grep -q "^SCAN SHIFT PASS$" "$out/simulation.log" || fail "see $out/simulation.log"
! grep -q "^ERROR\|FAIL" "$out/simulation.log" || fail "see $out/simulation.log"

echo "PASS scan shift: $input, $((SECONDS - start)) s"
