#!/usr/bin/env bash
# =============================================================================
# judge.sh — signoff and current-density judging of one layout
# =============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

usage() {
  echo "usage: judge.sh --config signoff/NAME.toml --out DIR [--odb FILE] [--modes \"full half\"] [--frozen] [--no-decks] [--power-only] [-D KEY=VALUE]..." >&2
  exit 2
}

CONFIG= OUT= ODB= FROZEN= DECKS=1 POWER_ONLY= MODES="full half"
VARS=()
while [ $# -gt 0 ]; do
  case $1 in
    --config)   CONFIG=$2; shift 2 ;;
    --out)      OUT=$(realpath -m "$2"); shift 2 ;;
    --odb)      ODB=$(realpath "$2"); shift 2 ;;
    --frozen)   FROZEN=,frozen; shift ;;
    --no-decks) DECKS=; shift ;;
    --power-only) POWER_ONLY=1; shift ;;
    --modes)    MODES=$2; shift 2 ;;
    -D)         VARS+=(-D "$2"); shift 2 ;;
    *)          usage ;;
  esac
done
[ -n "$CONFIG" ] && [ -n "$OUT" ] && [ -n "$ODB" ] || usage
[ -r "$CONFIG" ] || { echo "judge: cannot read $CONFIG" >&2; exit 2; }
[ -r "$ODB" ] || { echo "judge: cannot read $ODB" >&2; exit 2; }
mkdir -p "$OUT"
FIRST=${MODES%% *}

# The packet buffer's workloads by mode; any other mode takes its config's own
workload() {
  case $1 in
    full) echo "workload=test=workload_full" ;;
    half) echo "workload=test=workload_half,mode=half" ;;
    *)    echo "power_mode=$1" ;;
  esac
}

# Instance powers of both modes alone, which a tool run reads
if [ -n "$POWER_ONLY" ]; then
  status=0
  for mode in $MODES; do
    signoff run "$CONFIG" "${VARS[@]}" -D power_mode=$mode -D "$(workload $mode)" \
      --only power --out "$OUT/$mode" > "$OUT/$mode.log" 2>&1 &
  done
  for job in $(jobs -p); do wait "$job" || true; done
  for mode in $MODES; do
    [ -s "$OUT/$mode/power/instances.tsv" ] \
      || { echo "judge: no power table of mode $mode, see $OUT/$mode.log" >&2; status=1; }
  done
  exit $status
fi

# Sign-off runs
# The first mode carries the layout and timing checks, every other mode its
# own power and drop, and the decks run beside them because they take longest.
started=$SECONDS
declare -A runs
for mode in $MODES; do
  only=power,ir
  [ "$mode" = "$FIRST" ] && only="placement,macros,grid,routing,antenna,timing,power,ir$FROZEN"
  signoff run "$CONFIG" "${VARS[@]}" -D power_mode=$mode -D "$(workload $mode)" \
    --only "$only" --out "$OUT/$mode" > "$OUT/$mode.log" 2>&1 &
  runs[$mode]=$!
done
if [ -n "$DECKS" ]; then
  signoff run "$CONFIG" "${VARS[@]}" --only drc,lvs --out "$OUT/decks" > "$OUT/decks.log" 2>&1 &
  decks=$!
fi

for mode in $MODES; do
  wait ${runs[$mode]}; echo "signoff $mode: exit $?, $((SECONDS - started)) s" | tee -a "$OUT/times.txt"
done
if [ -n "$DECKS" ]; then
  wait $decks; echo "signoff decks: exit $?, $((SECONDS - started)) s" | tee -a "$OUT/times.txt"
fi

# Current density of each mode
status=0
for mode in $MODES; do
  if [ ! -d "$OUT/$mode/ir" ] || ! ls "$OUT/$mode/ir"/*.current.csv > /dev/null 2>&1; then
    echo "judge: no per-segment currents in $OUT/$mode/ir, so current density of mode $mode is not judged" | tee -a "$OUT/times.txt"
    status=1
    continue
  fi
  make --no-print-directory pgcheck-em PGCHECK_ODB="$ODB" PGCHECK_IR="$OUT/$mode/ir" \
    PGCHECK_OUT="$OUT/em_$mode" > "$OUT/em_$mode.log" 2>&1
  echo "pgcheck em $mode: exit $?" | tee -a "$OUT/times.txt"
done

# A report that is missing, the current density's too, leaves the judging
# incomplete, however the checks that did run came out
if ! tclsh "$ROOT/scripts/figures.tcl" "$OUT" "$MODES" | tee "$OUT/figures.txt"; then
  echo "judge: a report of $OUT is missing, so the judging is incomplete" | tee -a "$OUT/times.txt"
  status=1
fi
exit $status
