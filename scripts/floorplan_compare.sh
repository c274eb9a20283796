#!/usr/bin/env bash
# =============================================================================
# floorplan_compare.sh — two layouts with one floorplan, or a difference
# =============================================================================
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: floorplan_compare.sh A.odb B.odb OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$3"

for side in a b; do
  odb=$1
  [ $side = b ] && odb=$2
  [ -r "$odb" ] || { echo "floorplan_compare: cannot read $odb" >&2; exit 2; }
  FLOORPLAN_ODB=$odb FLOORPLAN_OUT=$3/$side.txt \
    openroad -exit -no_init -no_splash "$here/floorplan.tcl" > "$3/$side.log" 2>&1
  if [ ! -s "$3/$side.txt" ] || ! grep -q '^DIE ' "$3/$side.txt" || ! grep -q '^ROW ' "$3/$side.txt"; then
    echo "floorplan_compare: no floorplan text of $odb, see $3/$side.log" >&2
    exit 2
  fi
done

# Every kind of record must be there on both sides, or the comparison proves nothing
for kind in DIE CORE ROW MACRO PIN WIRE VIA; do
  for side in a b; do
    grep -q "^$kind " "$3/$side.txt" || { echo "floorplan_compare: no $kind record in $3/$side.txt" >&2; exit 2; }
  done
done

if diff "$3/a.txt" "$3/b.txt" > "$3/diff.txt"; then
  echo "floorplan_compare: equal, $(wc -l < "$3/a.txt") records"
  exit 0
fi
echo "floorplan_compare: the floorplans differ in $(grep -c '^[<>]' "$3/diff.txt") records:" >&2
head -20 "$3/diff.txt" >&2
exit 1
