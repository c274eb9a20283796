#!/usr/bin/env bash
# =============================================================================
# test_floorplan_compare.sh — floorplan check on equal and changed copies
# =============================================================================
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: test_floorplan_compare.sh ROUTED.odb SCRATCH_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=$(realpath "$1")
scratch=$(realpath -m "$2")
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

check() {
  local name=$1 expected=$2 copy=$3
  "$root/scripts/floorplan_compare.sh" "$odb" "$copy" "$scratch/$name" > "$scratch/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected" ]; then
    echo "ok   $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected"
    sed 's/^/     /' "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Changed copies, each by one edit in openroad
changed_copy() {
  local name=$1 edit=$2
  cat > "$scratch/$name.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
$edit
write_db $scratch/$name.odb
TCL
  openroad -exit -no_init -no_splash "$scratch/$name.tcl" > "$scratch/$name.edit.log" 2>&1
  [ -s "$scratch/$name.odb" ] || { echo "FAIL $name: the changed copy was not written"; failed=$((failed + 1)); return 1; }
}

check same 0 "$odb"

if changed_copy macro_moved '
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 480}] $y
    $inst setPlacementStatus FIRM
    break
  }
}'; then
  check macro_moved 1 "$scratch/macro_moved.odb"
fi

if changed_copy pin_moved '
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin ne "" && [llength [$bpin getBoxes]] > 0} break
}
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [lindex $bounds 0] [expr {[lindex $bounds 1] + 420}] [lindex $bounds 2] [expr {[lindex $bounds 3] + 420}]'; then
  check pin_moved 1 "$scratch/pin_moved.odb"
fi

check missing 2 "$scratch/none.odb"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
