#!/usr/bin/env bash
# Proofs that the survivors of the sign-off mutant check change no port, each with a negative
# variant that must fail.
# Usage: scripts/mutant_proofs.sh [steering|registers|array|filter ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$root/build/formal
start=$SECONDS
failures=0

fail() {
  echo "FAIL mutant proofs: $*"
  exit 1
}

for tool in python3 yosys yosys-abc sby yosys-smtbmc yices-smt2 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

rm -rf "$out"
mkdir -p "$out"
python3 tests/formal/write_mutants.py --root . --out "$out/mutants" || fail "the mutants could not be written"

# one sby task; a proof must end PASS, a negative variant FAIL on the named property
run_task() {
  local proof=$1 task=$2 mutants=$3 property=$4 limit=$5
  local folder=$out/${proof}_$task
  local task_start=$SECONDS
  timeout "$limit" sby -j 2 -f -d "$folder" "tests/formal/$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1
  local status
  status=$(awk '{print $1; exit}' "$folder/status" 2>/dev/null)
  local seconds=$((SECONDS - task_start))
  if [ "$task" != negative ]; then
    local name=$proof
    [ "$task" = proof ] || name="$proof $task"
    if [ "$status" = PASS ]; then
      echo "PASS mutant $mutants: $name proved ($seconds s)"
      return
    fi
  else
    local failed
    failed=$(grep -o "failed assertion [a-z_]*\.$property at " "$out/${proof}_$task.log" | head -1 | awk '{print $3}')
    if [ "$status" = FAIL ] && [ -n "$failed" ]; then
      echo "PASS mutant $mutants negative: $proof fails on ${failed#*.}, as it must ($seconds s)"
      return
    fi
  fi
  echo "FAIL mutant $mutants $task: $proof ended ${status:-without a status} ($seconds s), see $out/${proof}_$task.log"
  failures=$((failures + 1))
}

proofs=("$@")
[ ${#proofs[@]} -gt 0 ] || proofs=(steering registers array filter)
tasks=0
for proof in "${proofs[@]}"; do
  limit=3600
  case $proof in
    steering) mutants="4, 96"; property=no_context_no_quarter ;;
    registers) mutants=97; property=way_differs_only_waiting ;;
    array) mutants=102; property="same_[a-z_]*" ;;
    filter) mutants="90, 93"; property=same_address_once_valid; limit=1800 ;;
    *) fail "no proof named $proof" ;;
  esac
  parts=$(sby --dumptasks "tests/formal/$proof.sby" | grep -v '^negative$')
  [ -n "$parts" ] || fail "$proof.sby lists no proof task"
  for part in $parts; do
    run_task "$proof" "$part" "$mutants" "" "$limit"
    tasks=$((tasks + 1))
  done
  run_task "$proof" negative "$mutants" "$property" "$limit"
  tasks=$((tasks + 1))
done

[ $failures -eq 0 ] || fail "$failures of $tasks tasks, $((SECONDS - start)) s"
echo "PASS mutant proofs: ${proofs[*]} proved, and their negative variants failed, $((SECONDS - start)) s"
