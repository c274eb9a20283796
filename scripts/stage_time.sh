#!/usr/bin/env bash
# =============================================================================
# stage_time.sh — one timed stage of a long run
# =============================================================================
# stage_time.sh DIR NAME COMMAND...   output to DIR/NAME.log, time to DIR/times.txt

set -uo pipefail
[ $# -ge 3 ] || { echo "usage: stage_time.sh DIR NAME COMMAND..." >&2; exit 2; }
dir=$1 name=$2
shift 2
mkdir -p "$dir"

started=$(date -u +%FT%TZ)
begin=$SECONDS
"$@" > "$dir/$name.log" 2>&1
status=$?
printf '%-20s exit %3d %7d s  %s to %s\n' "$name" $status $((SECONDS - begin)) "$started" "$(date -u +%FT%TZ)" \
  >> "$dir/times.txt"
[ $status -eq 0 ] || echo "stage_time: $name failed with exit $status, see $dir/$name.log" >&2
exit $status
