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

# a step whose input steps did not pass fails without running
after() {
  local inputs=$1
  shift
  for input in $inputs; do
    if [ "$(cat "$out/$input.status" 2>/dev/null)" != pass ]; then
      echo "FAIL $1 (not run), since $input did not pass"
      echo fail > "$out/$1.status"
      return
    fi
  done
  step "$@"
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
  # the trial tops' folders come from scripts/trial_top.py, which make integration-trial holds to the views
  diff -r --exclude=README.rst --exclude=trial --exclude='trial_rev*' tests/cases build/ci/cases
}

signoff_function_a() {
  signoff_step "$out/signoff_a.txt" signoff/pombal_btb_reva.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff_a"
}

signoff_function_b() {
  signoff_step "$out/signoff_b.txt" signoff/pombal_btb_revb.toml --only lock,design,bench -j 3 --out "$out/signoff_b"
}

synth_a() {
  make synth REV=a
}

# floorplan, global placement and repair
place_a() {
  make place-resized REV=a NUM_CORES=10
}

# detailed placement
legalize_a() {
  make place-database REV=a NUM_CORES=10
}

flow_b() {
  make floorplan REV=b NUM_CORES=2
}

resized_a=build/flow/reva/results/asap7/pombal_btb_reva/base/3_4_place_resized.odb
placed_a=build/flow/reva/results/asap7/pombal_btb_reva/base/3_place.odb

early_a() {
  signoff_step "$out/early_a.txt" signoff/pombal_btb_reva.toml -j 6 --out "$out/early_a" --early $placed_a
}

early_b() {
  signoff_step "$out/early_b.txt" signoff/pombal_btb_revb.toml -j 4 --out "$out/early_b" \
    --early build/flow/revb/results/asap7/pombal_btb_revb/base/2_floorplan.odb
}

scan_shift_a() {
  scripts/scan_shift.sh $resized_a build/ci/scan_shift_a
}

reset_sim_a() {
  scripts/reset_sim.sh $resized_a build/ci/reset_sim_a
}

# The gate simulations run on the repaired database, since detailed placement moves cells and
# changes no connection. The placed database must give the same netlist.
placed_netlist_a() {
  local database
  for database in $resized_a $placed_a; do
    ODB_FILE=$database NETLIST_FILE=$out/$(basename $database .odb).v \
      openroad -no_init -exit scripts/write_netlist.tcl || return 1
  done
  cmp $out/3_4_place_resized.v $out/3_place.v
}

reset_sim_rtl() {
  scripts/reset_sim.sh --rtl rtl build/ci/reset_sim_rtl
}

# revision B is checked at its floorplan, the stage that CI builds
floorplan_targets() {
  make check-floorplan REVB_STAGE=2_floorplan && make check-boundary REVB_STAGE=2_floorplan
}

# thread counts keep the steps that overlap within 15 cores
step model_tests model_tests &
step cases_current cases_current &
step reset_sim_rtl reset_sim_rtl &
step signoff_function_a signoff_function_a &
step signoff_function_b signoff_function_b &
step synth_a synth_a

{
  after synth_a flow_b flow_b
  after flow_b early_b early_b
} &
revision_b=$!
after synth_a place_a place_a

after place_a scan_shift_a scan_shift_a &
after place_a reset_sim_a reset_sim_a &
after place_a legalize_a legalize_a
after legalize_a early_a early_a &
after legalize_a placed_netlist_a placed_netlist_a &
wait $revision_b
after "legalize_a flow_b" floorplan_targets floorplan_targets
wait

passed=$(grep -l pass "$out"/*.status | wc -l)
failed=$(grep -l fail "$out"/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
