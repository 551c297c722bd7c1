#!/usr/bin/env bash
# Checks run on every landing. Each step logs to build/ci/STEP.log; the last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# a step's verdict goes to a file, so that steps may run in the background
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo pass > "$out/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -20 "$out/$name.log" | sed 's/^/    /'
    echo fail > "$out/$name.status"
  fi
}

# sign-off verdicts other than FAIL and ERROR still need every listed check to have passed
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  ! grep -q '^FAIL ' "$log"
}

model_tests() {
  python3 -m unittest model/test_model.py
}

cases_current() {
  rm -rf build/ci/cases
  python3 model/generate_cases.py --out build/ci/cases
  diff -r --exclude=README.rst tests/cases build/ci/cases
}

signoff_function_a() {
  signoff_step "$out/signoff_a.txt" signoff/pombal_btb_reva.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_a"
}

signoff_function_b() {
  signoff_step "$out/signoff_b.txt" signoff/pombal_btb_revb.toml --only lock,design,bench -j 2 --out "$out/signoff_b"
}

flow_a() {
  make place REV=a NUM_CORES=8
}

flow_b() {
  make floorplan REV=b NUM_CORES=4
}

early_a() {
  signoff_step "$out/early_a.txt" signoff/pombal_btb_reva.toml -j 4 --out "$out/early_a" \
    --early build/flow/reva/results/asap7/pombal_btb_reva/base/3_place.odb
}

early_b() {
  signoff_step "$out/early_b.txt" signoff/pombal_btb_revb.toml -j 4 --out "$out/early_b" \
    --early build/flow/revb/results/asap7/pombal_btb_revb/base/2_floorplan.odb
}

placed_a=build/flow/reva/results/asap7/pombal_btb_reva/base/3_place.odb

scan_shift_a() {
  scripts/scan_shift.sh $placed_a build/ci/scan_shift_a
}

reset_sim_a() {
  scripts/reset_sim.sh $placed_a build/ci/reset_sim_a
}

reset_sim_rtl() {
  scripts/reset_sim.sh --rtl rtl build/ci/reset_sim_rtl
}

# revision B is checked at its floorplan, the stage that CI builds
floorplan_targets() {
  make check-floorplan REVB_STAGE=2_floorplan
}

step model_tests model_tests
step cases_current cases_current

# the function checks run beside the flow, which takes eight cores
step signoff_function_a signoff_function_a &
function_a=$!
step flow_a flow_a
wait $function_a
step scan_shift_a scan_shift_a &
scan_shift=$!
step flow_b flow_b
step signoff_function_b signoff_function_b
step early_a early_a
step early_b early_b
step floorplan_targets floorplan_targets
step reset_sim_a reset_sim_a
step reset_sim_rtl reset_sim_rtl
wait $scan_shift

passed=$(grep -l pass "$out"/*.status | wc -l)
failed=$(grep -l fail "$out"/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
