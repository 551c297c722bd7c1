#!/usr/bin/env bash
# Rebuilds both levels to GDS from the checkout, runs the hold ECO on each level's routed database,
# writes the views of the final design, and runs the sign-off command and the project's own checks on
# it. Each step logs to build/signoff_all/STEP.log.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-14}
half=$((cores / 2))
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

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

results() {
  echo "build/flow/rev$1/results/asap7/pombal_btb_rev$1/eco"
}

# a whole run, whose verdict may be OPEN only for rows of signoff/pending
signoff_level() {
  signoff run signoff/pombal_btb_rev$1.toml -j 4 --record --out build/signoff/full_rev$1
}

# revision B takes revision A's netlist, so A is synthesized first
step synth make synth REV=a NUM_CORES=$cores

# both levels side by side, each on half the cores
route_level() {
  make grt REV=$1 NUM_CORES=$half && make route REV=$1 NUM_CORES=$half
}
step route_a route_level a &
sleep 10
step route_b route_level b
wait
# A level whose route failed is not finished, since make eco would build its flow again.
step_after() {
  local needed=$1
  shift
  if [ "$(cat "$out/$needed.status")" = pass ]; then
    step "$@"
  else
    echo "FAIL $1 (not run: $needed failed)"
    echo fail > "$out/$1.status"
  fi
}

# the views, the chip-level trial, which needs them, and its tests
handoff() {
  local rev=$1
  step views_$rev make views REV=$rev NUM_CORES=4
  step_after views_$rev views_tests_$rev make views-tests REV=$rev &
  step_after views_$rev trial_$rev make integration-trial REV=$rev TRIAL_THREADS=4
  step_after trial_$rev trial_timing_$rev make trial-timing REV=$rev &
  step_after trial_$rev trial_tests_$rev make trial-tests REV=$rev
  wait
}

gate_checks() {
  local rev=$1
  step scan_shift_$rev make scan-shift REV=$rev
  step reset_sim_$rev scripts/reset_sim.sh $(results $rev)/6_final.v build/gatesim/reset_sim_rev$rev
  step clock_report_$rev make clock-report REV=$rev
}

# the hold ECO, then the whole sign-off runs beside the views, the trial and the gate-level checks
# of the final design
finish_level() {
  local rev=$1
  step_after route_$rev eco_$rev make eco REV=$rev NUM_CORES=$half
  if [ "$(cat "$out/eco_$rev.status")" != pass ]; then
    for name in signoff views views_tests trial trial_timing trial_tests scan_shift reset_sim clock_report; do
      echo "FAIL ${name}_$rev (not run: eco_$rev failed)"
      echo fail > "$out/${name}_$rev.status"
    done
    return
  fi
  step signoff_$rev signoff_level $rev &
  handoff $rev &
  gate_checks $rev
  wait
}

finish_level a &
sleep 10
finish_level b
wait

step reset_sim_rtl scripts/reset_sim.sh --rtl
step layout_checks make check-layout

passed=$(grep -l pass "$out"/*.status | wc -l)
failed=$(grep -l fail "$out"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
