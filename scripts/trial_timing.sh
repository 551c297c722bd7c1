#!/usr/bin/env bash
# usage: scripts/trial_timing.sh REV VIEWS_DIR TRIAL_DIR OUT_DIR [STEP...]
# Steps are arrival, flat, raw, model and compare; the default is all but raw. The raw step times the
# uncorrected models of RAW_MODELS (a folder of pombal_btb_MODE_CORNER.lib) for both analysis sides,
# and PIN_FIGURES=1 writes each run's worst slack by block pin as well, again at the two transitions in
# ps of the clock ports in CLOCK_TRANSITIONS and of the data inputs in DATA_TRANSITIONS, set without a
# driving cell. A TRIAL_DIR of standin times the stand-in top even where a routed one exists.
set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: $0 REV VIEWS_DIR TRIAL_DIR OUT_DIR [STEP...]" >&2
  exit 2
fi
revision=$1
views=$(realpath "$2")
trial=$3
out=$4
shift 4
steps=${*:-arrival flat model compare}
raw_models=${RAW_MODELS:-}
pin_figures=${PIN_FIGURES:-}
clock_transitions=${CLOCK_TRANSITIONS:-}
data_transitions=${DATA_TRANSITIONS:-}
project=$(realpath "$(dirname "$0")/..")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON:-python3}
jobs=${TRIAL_JOBS:-4}

fail() {
  echo "FAIL trial timing: $*" >&2
  exit 1
}

[[ $revision == a || $revision == b ]] || fail "revision $revision is neither a nor b"
for step in $steps; do
  [[ $step =~ ^(arrival|flat|raw|model|compare)$ ]] || fail "unknown step $step"
done
for file in pombal_btb.v pombal_btb.spef pombal_btb_pins.csv; do
  [[ -f $views/$file ]] || fail "$views/$file not found"
done
for mode in func shift; do
  for corner in ss ff; do
    if [[ " $steps " == *" model "* ]]; then
      for side in late early; do
        [[ -f $views/lib/pombal_btb_${mode}_${corner}_$side.lib ]] \
          || fail "$views/lib/pombal_btb_${mode}_${corner}_$side.lib not found"
      done
    fi
    if [[ " $steps " == *" raw "* ]]; then
      [[ -f $raw_models/pombal_btb_${mode}_$corner.lib ]] || fail "raw model $raw_models/pombal_btb_${mode}_$corner.lib not found"
    fi
  done
done
command -v sta > /dev/null || fail "sta not found"
mkdir -p "$out"
out=$(realpath "$out")
for step in $steps; do
  case $step in
    arrival) rm -f "$out"/arrival_*.tcl ;;
    compare) rm -f "$out"/comparison.* ;;
    *) rm -f "$out"/slack_${step}_*.csv "$out"/pins_${step}_*.csv "$out"/paths_${step}_*.txt \
         "$out"/clock_pins_${step}_*.csv "$out"/data_pins_${step}_*.csv \
         "$out"/undriven_${step}_*.sdc ;;
  esac
done

# corner libraries as the flow reads them
for corner in SLOW FAST; do
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$project/flow/rev$revision.mk" \
    WORK_HOME="$out/flow" FLOW_VARIANT=base "print-${corner}_LIB_FILES" > "$out/libs_$corner.txt" \
    || fail "make could not print ${corner}_LIB_FILES"
done
libs_ss=$(sed -n 's/^SLOW_LIB_FILES: //p' "$out/libs_SLOW.txt")
libs_ff=$(sed -n 's/^FAST_LIB_FILES: //p' "$out/libs_FAST.txt")
[[ -n $libs_ss && -n $libs_ff ]] || fail "no corner libraries from flow/rev$revision.mk"

# the routed top when it is there, else a stand-in from the pin table without parasitics
if [[ $trial != standin && -f $trial/trial.v && -f $trial/trial_top.spef ]]; then
  netlist=$(realpath "$trial/trial.v")
  spef=$(realpath "$trial/trial_top.spef")
  top="$netlist with $spef"
else
  netlist=$out/trial_standin.v
  spef=
  "$python" "$project/scripts/trial_timing.py" standin --pins "$views/pombal_btb_pins.csv" --out "$netlist"
  top="stand-in $netlist from the pin table, without top parasitics"
  [[ $trial == standin ]] || top="$top ($trial/trial.v or trial_top.spef not found)"
fi
echo "top: $top"
echo "$netlist $spef" > "$out/top.txt"

# The flat run reads the block's port nets joined to the top's wires at the block pins. Read apart, each
# would be kept on its own level's net, and sta times a net that crosses the boundary by the top one alone.
stitched=
if [[ " $steps " == *" flat "* ]]; then
  stitched=$out/trial_stitched.spef
  "$python" "$project/scripts/stitch_spef.py" --block-spef "$views/pombal_btb.spef" --block-netlist "$views/pombal_btb.v" \
    ${spef:+--top-spef "$spef"} --instance u_block --design pombal_btb_trial --out "$stitched" \
    || fail "the block's port nets could not be joined to the top's"
fi

# one sta session, one thread, its log and time kept
session() {
  local step=$1 mode=$2 corner=$3
  local libs=$libs_ss
  [[ $corner == ff ]] && libs=$libs_ff
  local log=$out/${step}_${mode}_$corner.log
  local start=$SECONDS
  local late=$views/lib/pombal_btb_${mode}_${corner}_late.lib
  local early=$views/lib/pombal_btb_${mode}_${corner}_early.lib
  if [[ $step == raw ]]; then
    late=$raw_models/pombal_btb_${mode}_$corner.lib
    early=$late
  fi
  if TRIAL_STEP=$step TRIAL_MODE=$mode TRIAL_CORNER=$corner TRIAL_VIEWS=$views TRIAL_OUT=$out TRIAL_LIBS="$libs" \
      TRIAL_MODEL_LATE=$late TRIAL_MODEL_EARLY=$early TRIAL_NETLIST=$netlist TRIAL_SPEF=$spef \
      TRIAL_STITCHED=$stitched TRIAL_SDC=$project/tests/cases/trial/$mode.sdc TRIAL_PINS=$pin_figures \
      TRIAL_CLOCK_TRANSITIONS="$clock_transitions" TRIAL_DATA_TRANSITIONS="$data_transitions" \
      timeout 3600 sta -no_init -no_splash -threads 1 -exit "$project/scripts/trial_timing.tcl" > "$log" 2>&1; then
    echo "$step $mode $corner: $((SECONDS - start)) s"
  else
    echo "$step $mode $corner: failed after $((SECONDS - start)) s, see $log"
    return 1
  fi
}
export -f session
export libs_ss libs_ff views out netlist spef stitched project raw_models pin_figures clock_transitions data_transitions

run_all() {
  local step=$1
  printf '%s\n' "$step func ss" "$step func ff" "$step shift ss" "$step shift ff" \
    | xargs -P "$jobs" -L 1 bash -c 'session "$@"' _
}

# insertion delay from the block alone, then the timings of the top
for step in $steps; do
  [[ $step == compare ]] && continue
  run_all "$step" || fail "a session of step $step failed"
  if [[ $step == arrival ]]; then
    grep -h '^arrival ' "$out"/arrival_*.log
  fi
done

if [[ " $steps " == *" compare "* ]]; then
  "$python" "$project/scripts/trial_timing.py" compare --out "$out" --revision "$revision" --top "$top"
fi
