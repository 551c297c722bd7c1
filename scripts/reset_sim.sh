#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output may be unknown after reset.
# Usage: scripts/reset_sim.sh NETLIST.v|DATABASE.odb [BUILD_FOLDER]
#        scripts/reset_sim.sh --rtl [RTL_FOLDER] [BUILD_FOLDER]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
fail() {
  echo "FAIL reset sim: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$SECONDS

if [ "$1" = "--rtl" ]; then
  command -v yosys > /dev/null || fail "yosys is not installed"
  input=$(realpath -m "${2:-$root/rtl}")
  out=$(realpath -m "${3:-$root/build/gatesim/reset_sim_rtl}")
  [ -d "$input" ] || fail "$input is not a folder"
  rm -rf "$out"
  mkdir -p "$out"
  files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json has no file list"
  sources=""
  for file in $files; do
    [ -f "$input/$(basename "$file")" ] || fail "$input/$(basename "$file") is missing"
    sources="$sources $input/$(basename "$file")"
  done

  # Icarus cannot parse the RTL, so Yosys elaborates it to plain Verilog. The clock gate cell and
  # the SRAM stay black boxes there and get their simulation models below.
  cat > "$out/black_boxes.v" <<'EOF'
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
EOF
  yosys -q -l "$out/yosys.log" -p "read_slang $sources $root/macros/fakeram_256x64.sv $out/black_boxes.v \
    --top pombal_btb --keep-hierarchy --blackboxed-module fakeram_256x64 \
    --blackboxed-module ICGx2_ASAP7_75t_R; hierarchy -top pombal_btb; proc; bwmuxmap; \
    write_verilog -noattr $out/rtl.v" > /dev/null 2>&1 || fail "yosys could not convert the RTL, see $out/yosys.log"
  printf '%s\n' "$out/rtl.v" "$root/macros/fakeram_256x64.sv" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/sources.f"
else
  input=$(realpath -m "$1")
  out=$(realpath -m "${2:-$root/build/gatesim/reset_sim}")
  [ -f "$input" ] || fail "$input does not exist"
  rm -rf "$out"
  mkdir -p "$out"
  netlist=$input
  if [[ $input == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not installed"
    netlist=$out/from_database.v
    ODB_FILE=$input NETLIST_FILE=$netlist openroad -no_init -exit "$root/scripts/write_netlist.tcl" \
      > "$out/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, see $out/write_netlist.log"
    [ -s "$netlist" ] || fail "openroad wrote no netlist"
  fi
  python3 "$root/scripts/gate_netlist.py" "$netlist" --out "$out" --models "$models" \
    || fail "the netlist could not be prepared"
fi

# The kit's sequential models carry specify paths that Icarus only reports on. Anything else
# that it reports is a failure.
iverilog -g2012 -o "$out/reset_sim.vvp" -s reset_sim_tb "$root/tb/reset_sim_tb.sv" -c "$out/sources.f" \
  > "$out/build.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/build.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  fail "iverilog failed (exit $status), see $out/build.log"
fi

timeout 600 vvp -n "$out/reset_sim.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -v '\$finish called' "$out/simulation.log"
[ $status -eq 0 ] || fail "vvp exit $status, see $out/simulation.log"
grep -q "^RESET SIM PASS$" "$out/simulation.log" || fail "see $out/simulation.log"
! grep -q "^ERROR\|FAIL" "$out/simulation.log" || fail "see $out/simulation.log"

echo "PASS reset sim: $input, $((SECONDS - start)) s"
