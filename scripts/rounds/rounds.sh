#!/usr/bin/env bash
# =============================================================================
# rounds.sh — hold and setup rounds after routing
# =============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 --results DIR -- ORFS_MAKE_COMMAND..." >&2
  exit 2
}

results=""
while [ $# -gt 0 ]; do
  case "$1" in
    --results) results="$2"; shift 2 ;;
    --)        shift; break ;;
    *)         usage ;;
  esac
done
[ -n "$results" ] && [ $# -gt 0 ] || usage
orfs=("$@")
here="$(cd "$(dirname "$0")" && pwd)"

# Settings of the design's config.mk
setting() {
  local value
  value=$("${orfs[@]}" -s "print-$1" | sed -n "s/^$1: //p")
  [ -n "$value" ] || { echo "error: config.mk sets no $1" >&2; exit 1; }
  echo "$value"
}
# An optional setting of config.mk, or empty
optional() {
  "${orfs[@]}" -s "print-$1" | sed -n "s/^$1: //p"
}
sdc=$(setting ROUND_SDC)
modes=$(setting ROUND_MODES)
[ -f "$sdc" ] || { echo "error: no round SDC $sdc" >&2; exit 1; }
[ -f "$results/5_3_fillcell.odb" ] || { echo "error: no routed $results/5_3_fillcell.odb" >&2; exit 1; }
cp "$sdc" "$results/round.sdc"

# signoff's timing scales the nominal extraction's capacitance by corner
declare -A scale=([slow]=1.12 [fast]=0.88)

# After routing the hold rounds come first and the setup rounds last,
# because a hold round that sees only the fast corner can spend the few
# picoseconds that a path has at the slow one.
# ROUND_SLOW_HOLD_MODES names the modes whose hold is also repaired and
# checked at the slow corner, where their clock skew is larger.
slow_hold_modes=$(optional ROUND_SLOW_HOLD_MODES)
rounds=()
for mode in $modes; do rounds+=("hold:$mode:fast"); done
for mode in $slow_hold_modes; do
  [[ " $modes " == *" $mode "* ]] || { echo "error: ROUND_SLOW_HOLD_MODES names $mode, which ROUND_MODES does not" >&2; exit 1; }
  rounds+=("hold:$mode:slow")
done
for mode in $modes; do rounds+=("setup:$mode:slow"); done

# Checks and their logs; a hold check at the slow corner names its corner
checks=()
for mode in $modes; do
  checks+=("hold:$mode:fast")
  [[ " $slow_hold_modes " == *" $mode "* ]] && checks+=("hold:$mode:slow")
  checks+=("setup:$mode:slow")
done

extract() {
  local stem=$1
  "${orfs[@]}" run RUN_SCRIPT="$here/extract.tcl" RUN_LOG_NAME_STEM="${stem}_extract" \
    ROUND_IN="$input" ROUND_SPEF="$stem.spef"
  grep -q '^\*C_UNIT 1 PF' "$results/$stem.spef" || { echo "error: no '*C_UNIT 1 PF' in $stem.spef" >&2; exit 1; }
}

scale_spef() {
  sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT ${scale[$2]} PF/" "$results/$1.spef" > "$results/$1_$2.spef"
}

input=5_3_fillcell.odb
number=0
run_round() {
  local check=$1 mode=$2 corner=$3
  number=$((number + 1))
  local stem="5_4_round${number}_${check}_${mode}"
  [ "$check:$corner" = hold:slow ] && stem="${stem}_slow"
  local output="$stem.odb"
  echo "== round $number: $check of mode $mode at the $corner corner ($(date '+%H:%M:%S'))"
  local begin
  begin=$(date +%s)

  extract "$stem"
  scale_spef "$stem" "$corner"

  rm -f "$results/$output"
  repair() {
    "${orfs[@]}" CORNERS="$corner" run RUN_SCRIPT="$here/round.tcl" RUN_LOG_NAME_STEM="$stem$2" \
      ROUND_IN="$input" ROUND_OUT="$output" ROUND_SPEF="${stem}_$corner.spef" \
      ROUND_CHECK="$check" ROUND_MODE="$mode" ROUND_STEM="$stem" ROUND_NO_UNBUFFER="$1"
  }
  # repair_timing crashed (signal 11 in UnbufferMove, Resizer::stitchTrees)
  # in the drop's platform start, so a round that fails is run once more
  # without buffer removal.
  if ! repair 0 ""; then
    echo "== round $number failed, run again without buffer removal"
    rm -f "$results/$output"
    repair 1 _again
  fi
  [ -f "$results/$output" ] || { echo "error: round $number left no $output" >&2; exit 1; }
  rm -f "$results/$stem.spef" "$results/${stem}_$corner.spef"
  echo "== round $number: done in $(( $(date +%s) - begin )) s"
  input=$output
}

for round in "${rounds[@]}"; do
  IFS=: read -r check mode corner <<< "$round"
  run_round "$check" "$mode" "$corner"
done

# Checks after the rounds
# The last setup round of the 68-queue drop read +0.023 ns before its ECO
# route and signoff -0.029 ns after it, so every mode is timed again on the
# routed result, and a set that still fails gets one more round, up to
# ROUND_EXTRA_PASSES passes. A start that meets every set is left as it is.
passes=$(setting ROUND_EXTRA_PASSES)
for pass in $(seq 0 "$passes"); do
  stem="5_4_check$pass"
  extract "$stem"
  scale_spef "$stem" slow
  scale_spef "$stem" fast
  failing=()
  for round in "${checks[@]}"; do
    IFS=: read -r check mode corner <<< "$round"
    name="${stem}_${check}_$mode"
    [ "$check:$corner" = hold:slow ] && name="${name}_slow"
    rm -f "$results/$name.slack"
    "${orfs[@]}" CORNERS="$corner" run RUN_SCRIPT="$here/check.tcl" RUN_LOG_NAME_STEM="$name" \
      ROUND_IN="$input" ROUND_SPEF="${stem}_$corner.spef" ROUND_CHECK="$check" ROUND_MODE="$mode" \
      ROUND_STEM="$name"
    read -r worst count < "$results/$name.slack" \
      || { echo "error: check $stem left no slack of $check in mode $mode at the $corner corner" >&2; exit 1; }
    echo "== check $pass: $check of mode $mode at the $corner corner, worst $worst ns, $count failing"
    if [ "$count" -gt 0 ]; then failing+=("$round"); fi
  done
  rm -f "$results/$stem.spef" "$results/${stem}_slow.spef" "$results/${stem}_fast.spef"
  [ ${#failing[@]} -gt 0 ] || break
  if [ "$pass" -eq "$passes" ]; then
    echo "== checks: ${failing[*]} still failing after $passes extra passes"
    break
  fi
  for round in "${failing[@]}"; do
    case $round in hold:*) IFS=: read -r check mode corner <<< "$round"; run_round "$check" "$mode" "$corner" ;; esac
  done
  for round in "${failing[@]}"; do
    case $round in setup:*) IFS=: read -r check mode corner <<< "$round"; run_round "$check" "$mode" "$corner" ;; esac
  done
done

cp "$results/$input" "$results/5_4_rounds.odb"
cp "$results/5_4_rounds.odb" "$results/5_route.odb"
