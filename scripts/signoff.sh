#!/usr/bin/env bash
# Rebuilds both levels to GDS from the checkout, carries the ECO `refresh` into each level's final
# database, writes the views of the ECO'd design, and runs the sign-off command and the project's own
# checks on it. The frozen levels' whole sign-off runs too when SIGNOFF_FROZEN=1. Each step logs to
# build/signoff_all/STEP.log.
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

frozen=${SIGNOFF_FROZEN:-0}

results() {
  echo "build/flow/rev$1/results/asap7/pombal_btb_rev$1/refresh"
}

# a whole run, whose verdict may be OPEN only for rows of signoff/pending
signoff_level() {
  signoff run signoff/pombal_btb_rev$1.toml -j 4 --record --out build/signoff/full_rev$1
}

signoff_refresh() {
  signoff run signoff/pombal_btb_rev$1_refresh.toml -j 4 --record --out build/signoff/full_rev$1_refresh
}

# revision B takes revision A's netlist, so A is synthesized first; the patched copy's synthesis
# runs beside the routes
step synth make synth REV=a NUM_CORES=$cores
step refresh_synth make refresh-synth NUM_CORES=2 &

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
  step eco_removed_$rev make check-eco-wires-removed REV=$rev
}

# the hold ECO and the ECO `refresh`, then the whole sign-off runs beside the views, the trial and the
# gate-level checks of the ECO'd design
finish_level() {
  local rev=$1
  step_after route_$rev eco_$rev make eco REV=$rev NUM_CORES=$half
  if [ "$(cat "$out/eco_$rev.status")" = pass ] && [ "$(cat "$out/refresh_synth.status")" = pass ]; then
    step refresh_$rev make refresh-stage REV=$rev NUM_CORES=$half
  else
    echo "FAIL refresh_$rev (not run: eco_$rev or refresh_synth failed)"
    echo fail > "$out/refresh_$rev.status"
  fi
  if [ "$frozen" = 1 ]; then
    step_after eco_$rev signoff_$rev signoff_level $rev &
  fi
  if [ "$(cat "$out/refresh_$rev.status")" != pass ]; then
    for name in signoff_refresh views views_tests trial trial_timing trial_tests scan_shift reset_sim clock_report eco_removed; do
      echo "FAIL ${name}_$rev (not run: refresh_$rev failed)"
      echo fail > "$out/${name}_$rev.status"
    done
    wait
    return
  fi
  step signoff_refresh_$rev signoff_refresh $rev &
  handoff $rev &
  gate_checks $rev
  wait
}

finish_level a &
sleep 10
finish_level b
wait

step reset_sim_rtl scripts/reset_sim.sh --rtl
step reset_sim_refresh_rtl scripts/reset_sim.sh --rtl build/refresh/tree/rtl build/gatesim/reset_sim_refresh_rtl
step layout_checks make check-layout

passed=$(grep -l pass "$out"/*.status | wc -l)
failed=$(grep -l fail "$out"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
