#!/usr/bin/env bash
# =============================================================================
# judge.sh — signoff and current-density judging of one layout
# =============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

usage() {
  echo "usage: judge.sh --config signoff/NAME.toml --out DIR [--odb FILE] [--frozen] [--no-decks] [--power-only] [-D KEY=VALUE]..." >&2
  exit 2
}

CONFIG= OUT= ODB= FROZEN= DECKS=1 POWER_ONLY=
VARS=()
while [ $# -gt 0 ]; do
  case $1 in
    --config)   CONFIG=$2; shift 2 ;;
    --out)      OUT=$(realpath -m "$2"); shift 2 ;;
    --odb)      ODB=$(realpath "$2"); shift 2 ;;
    --frozen)   FROZEN=,frozen; shift ;;
    --no-decks) DECKS=; shift ;;
    --power-only) POWER_ONLY=1; shift ;;
    -D)         VARS+=(-D "$2"); shift 2 ;;
    *)          usage ;;
  esac
done
[ -n "$CONFIG" ] && [ -n "$OUT" ] && [ -n "$ODB" ] || usage
[ -r "$CONFIG" ] || { echo "judge: cannot read $CONFIG" >&2; exit 2; }
[ -r "$ODB" ] || { echo "judge: cannot read $ODB" >&2; exit 2; }
mkdir -p "$OUT"

# Instance powers of both modes alone, which a tool run reads
if [ -n "$POWER_ONLY" ]; then
  status=0
  for mode in full half; do
    workload=test=workload_$mode
    [ $mode = half ] && workload="$workload,mode=half"
    signoff run "$CONFIG" "${VARS[@]}" -D power_mode=$mode -D "workload=$workload" \
      --only power --out "$OUT/$mode" > "$OUT/$mode.log" 2>&1 &
  done
  for job in $(jobs -p); do wait "$job" || true; done
  for mode in full half; do
    [ -s "$OUT/$mode/power/instances.tsv" ] \
      || { echo "judge: no power table of mode $mode, see $OUT/$mode.log" >&2; status=1; }
  done
  exit $status
fi

# Sign-off runs
# Mode full carries the layout and timing checks, mode half its own power and
# drop, and the decks run beside them because they take longest.
started=$SECONDS
signoff run "$CONFIG" "${VARS[@]}" -D power_mode=full -D workload=test=workload_full \
  --only "placement,macros,grid,routing,antenna,timing,power,ir$FROZEN" --out "$OUT/full" \
  > "$OUT/full.log" 2>&1 &
full=$!
signoff run "$CONFIG" "${VARS[@]}" -D power_mode=half -D "workload=test=workload_half,mode=half" \
  --only power,ir --out "$OUT/half" > "$OUT/half.log" 2>&1 &
half=$!
if [ -n "$DECKS" ]; then
  signoff run "$CONFIG" "${VARS[@]}" --only drc,lvs --out "$OUT/decks" > "$OUT/decks.log" 2>&1 &
  decks=$!
fi

wait $full;  echo "signoff full: exit $?, $((SECONDS - started)) s" | tee -a "$OUT/times.txt"
wait $half;  echo "signoff half: exit $?, $((SECONDS - started)) s" | tee -a "$OUT/times.txt"
if [ -n "$DECKS" ]; then
  wait $decks; echo "signoff decks: exit $?, $((SECONDS - started)) s" | tee -a "$OUT/times.txt"
fi

# Current density of each mode
status=0
for mode in full half; do
  if [ ! -d "$OUT/$mode/ir" ] || ! ls "$OUT/$mode/ir"/*.current.csv > /dev/null 2>&1; then
    echo "judge: no per-segment currents in $OUT/$mode/ir, so current density of mode $mode is not judged" | tee -a "$OUT/times.txt"
    status=1
    continue
  fi
  make --no-print-directory pgcheck-em PGCHECK_ODB="$ODB" PGCHECK_IR="$OUT/$mode/ir" \
    PGCHECK_OUT="$OUT/em_$mode" > "$OUT/em_$mode.log" 2>&1
  echo "pgcheck em $mode: exit $?" | tee -a "$OUT/times.txt"
done

tclsh "$ROOT/scripts/figures.tcl" "$OUT" | tee "$OUT/figures.txt"
exit $status
