#!/usr/bin/env bash
# scripts/refresh_synth_equiv.py on small netlists and RTL trees written here: the good case must
# take the module of the unchanged RTL file from the frozen netlist and keep the changed one, and
# each bad case must stop the script: an unchanged module whose ports differ, an unchanged module
# that the frozen netlist lacks, and a module that no RTL file defines.
# Usage: tests/eco/synth_equiv.sh WORK_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/eco_synth_equiv}
rm -rf "$work"
mkdir -p "$work/frozen_rtl" "$work/patched_rtl"
printf 'module kept (input a, output y);\n  assign y = a;\nendmodule\n' > "$work/frozen_rtl/kept.sv"
cp "$work/frozen_rtl/kept.sv" "$work/patched_rtl/kept.sv"
printf 'module top (input a, output y);\n  kept k (.a(a), .y(y));\nendmodule\n' > "$work/frozen_rtl/top.sv"
printf 'module top (input a, input b, output y);\n  kept k (.a(a & b), .y(y));\nendmodule\n' > "$work/patched_rtl/top.sv"
netlist() {  # FILE KEPT_PORTS KEPT_BODY [with_kept]
  {
    if [ "${4:-1}" = 1 ]; then
      printf 'module \\kept$top.k (%s);\n  input a;\n  output y;\n%b\nendmodule\n' "$2" "$3"
    fi
    printf 'module top (a, b, y);\n  input a;\n  input b;\n  output y;\n  AND2x2_ASAP7_75t_R g (.A(a), .B(b), .Y(n));\nendmodule\n'
  } > "$1"
}
netlist "$work/frozen.v" "a, y" "  BUFx2_ASAP7_75t_R frozen_buffer (.A(a), .Y(y));"
netlist "$work/patched.v" "a, y" "  INVx1_ASAP7_75t_R i0 (.A(a), .Y(m));\n  INVx1_ASAP7_75t_R i1 (.A(m), .Y(y));"
run() {
  python3 "$root/scripts/refresh_synth_equiv.py" "$@" > "$work/run.log" 2>&1
}
status=0
if run "$work/frozen.v" "$work/patched.v" "$work/frozen_rtl" "$work/patched_rtl" "$work/out.v" \
    && grep -q frozen_buffer "$work/out.v" && ! grep -q "i0 (" "$work/out.v" && grep -q "AND2x2" "$work/out.v"; then
  echo "PASS good case: $(tail -1 "$work/run.log")"
else
  echo "FAIL good case, see $work/run.log"
  status=1
fi
# bad: the unchanged module's ports differ between the netlists
netlist "$work/ports.v" "a, y, z" "  output z;\n  BUFx2_ASAP7_75t_R b (.A(a), .Y(y));"
# bad: the frozen netlist lacks the unchanged module
netlist "$work/missing.v" "a, y" "" 0
# bad: a module that no RTL file defines
{ cat "$work/patched.v"; printf 'module \\other$top.o (a);\n  input a;\nendmodule\n'; } > "$work/unknown.v"
for bad in ports missing unknown; do
  case $bad in
    unknown) args=("$work/frozen.v" "$work/unknown.v") ;;
    *) args=("$work/$bad.v" "$work/patched.v") ;;
  esac
  if run "${args[@]}" "$work/frozen_rtl" "$work/patched_rtl" "$work/bad_$bad.v"; then
    echo "FAIL bad case $bad passed"
    status=1
  else
    echo "PASS bad case $bad fails: $(tail -1 "$work/run.log")"
  fi
done
exit $status
