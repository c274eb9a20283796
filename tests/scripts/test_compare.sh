#!/usr/bin/env bash
# =============================================================================
# test_compare.sh — slack comparison of judged folders
# =============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
COMPARE=$(realpath -m "${COMPARE_TCL:-$ROOT/scripts/baseline/compare.tcl}")
TABLES=$ROOT/tests/cases/compare

passed=0
failed=0

pass() { echo "ok   $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1${2:+ ($2)}"; failed=$((failed + 1)); }

summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------

if ! command -v tclsh > /dev/null; then
  fail "tclsh" "not found"
  summary
  exit 1
fi
if [ ! -f "$COMPARE" ]; then
  fail "script: $COMPARE" "missing"
  summary
  exit 1
fi
for table in start new_failure kept_failure truncated nan_slack no_slack; do
  if [ ! -s "$TABLES/$table.tsv" ]; then
    fail "table: $TABLES/$table.tsv" "missing or empty"
    summary
    exit 1
  fi
done
pass "script: $COMPARE"

PARENT=${COMPARE_WORK:-${TMPDIR:-/tmp}}
mkdir -p "$PARENT"
WORK=$(mktemp -d "$PARENT/compare.XXXXXX")

# -----------------------------------------------------------------------------
# Judged folders
# -----------------------------------------------------------------------------

# judged NAME MODE SLOW FAST: a judged folder with signoff's tables of MODE at
# the slow and fast corners, either of them left out when given as -
judged() {
  local folder=$WORK/$1/$2/timing/$2 corner table
  mkdir -p "$folder"
  for corner in slow_1p08V_125C:$3 fast_1p32V_m40C:$4; do
    table=${corner#*:}
    corner=${corner%%:*}
    mkdir -p "$folder/$corner"
    [ "$table" = - ] && continue
    if ! cp "$TABLES/$table.tsv" "$folder/$corner/sta.tsv"; then
      fail "judged folder $1" "cannot copy $table.tsv"
      summary
      exit 1
    fi
  done
}

judged start             full start        start
judged equal             full start        start
judged new_failure       full new_failure  start
judged kept_failure      full kept_failure start
judged missing_table     full start        -
judged truncated         full truncated    start
judged nan_slack         full start        nan_slack
judged no_slack          full no_slack     start
judged func_start        func start        start
judged func_equal        func start        start
judged func_new_failure  func start        new_failure

# -----------------------------------------------------------------------------
# Running one comparison
# -----------------------------------------------------------------------------

# compare CASE START RESULT [MODE]: runs the script on two judged folders and
# keeps its output, messages and status under CASE
compare() {
  local case=$WORK/runs/$1 start=$WORK/$2 result=$WORK/$3
  shift 3
  mkdir -p "$case"
  timeout 60 tclsh "$COMPARE" "$start" "$result" "$@" > "$case/output.txt" 2> "$case/messages.txt"
  echo $? > "$case/status"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Each check sets why when it fails.
why=

expect() {
  local label=$1
  shift
  why=
  if "$@"; then pass "$label"; else fail "$label" "$why"; fi
}

# status_is CASE N: the script exited with N
status_is() {
  local status
  status=$(cat "$WORK/runs/$1/status")
  [ "$status" = "$2" ] && return 0
  why="exit $status, expected $2"
  [ "$status" = 124 ] && why="timed out after 60 s, expected exit $2"
  [ -s "$WORK/runs/$1/messages.txt" ] && why="$why: $(head -n 3 "$WORK/runs/$1/messages.txt" | tr '\n' ' ')"
  return 1
}

# rows_are CASE N: the header line and N rows of scenario and check
rows_are() {
  local file=$WORK/runs/$1/output.txt found
  head -n 1 "$file" | grep -q '^scenario  *check ' || { why="no header line"; return 1; }
  found=$(grep -Ec '^(full|func)/[A-Za-z0-9_]+ +(setup|hold) ' "$file")
  [ "$found" = "$2" ] || { why="$found rows"; return 1; }
}

# new_endpoints CASE ENDPOINT...: the endpoints named as new, in any order
new_endpoints() {
  local case=$1 found expected=
  shift
  found=$(awk '$1 == "new" { print $2 }' "$WORK/runs/$case/output.txt" | sort | tr '\n' ' ')
  [ $# -gt 0 ] && expected=$(printf '%s\n' "$@" | sort | tr '\n' ' ')
  [ "$found" = "$expected" ] || { why="new endpoints '$found'"; return 1; }
}

# new_count CASE SCENARIO CHECK N: the last column of one row
new_count() {
  local found
  found=$(awk -v scenario="$2" -v check="$3" '$1 == scenario && $2 == check { print $NF }' "$WORK/runs/$1/output.txt")
  [ "$found" = "$4" ] || { why="$2 $3 counts '$found' new"; return 1; }
}

# says_something CASE: a message on standard error
says_something() {
  [ -s "$WORK/runs/$1/messages.txt" ] || { why="no message"; return 1; }
}

CLASS='u_classify.class_result[11]$_DFFE_PN0P_/D'
PENDING='u_config.pending_data[14]$_DFFE_PN0P_/D'

# -----------------------------------------------------------------------------
# Equal and changed results
# -----------------------------------------------------------------------------

compare equal start equal
expect "equal: exit 0"                                status_is     equal 0
expect "equal: four rows"                             rows_are      equal 4
expect "equal: no new endpoint"                       new_endpoints equal

compare equal_full start equal full
expect "equal_full: mode full given, exit 0"          status_is     equal_full 0
expect "equal_full: four rows"                        rows_are      equal_full 4

# The start fails at l3_chunks[96]. The result also fails class_result[11]
# in setup, and pending_data[14] in hold, which has no path in the start.
compare new_failure start new_failure
expect "new_failure: exit 1"                          status_is     new_failure 1
expect "new_failure: four rows"                       rows_are      new_failure 4
expect "new_failure: names the two new endpoints"     new_endpoints new_failure "$CLASS" "$PENDING"
expect "new_failure: one new setup endpoint"          new_count     new_failure full/slow_1p08V_125C setup 1
expect "new_failure: one new hold endpoint"           new_count     new_failure full/slow_1p08V_125C hold 1
expect "new_failure: fast corner unchanged"           new_count     new_failure full/fast_1p32V_m40C setup 0

compare kept_failure start kept_failure
expect "kept_failure: exit 0"                         status_is     kept_failure 0
expect "kept_failure: l3_chunks[96] is not new"       new_endpoints kept_failure
expect "kept_failure: no new setup endpoint"          new_count     kept_failure full/slow_1p08V_125C setup 0

# -----------------------------------------------------------------------------
# Mode folder
# -----------------------------------------------------------------------------

compare func_equal func_start func_equal func
expect "func_equal: mode func given, exit 0"          status_is     func_equal 0
expect "func_equal: four rows"                        rows_are      func_equal 4

compare func_new_failure func_start func_new_failure func
expect "func_new_failure: exit 1"                     status_is     func_new_failure 1
expect "func_new_failure: names the two new endpoints" new_endpoints func_new_failure "$CLASS" "$PENDING"

compare func_default func_start func_equal
expect "func_default: no mode given, exit 2"          status_is     func_default 2
expect "func_default: message"                        says_something func_default

# -----------------------------------------------------------------------------
# Tables that can't be read
# -----------------------------------------------------------------------------

compare missing_table start missing_table
expect "missing_table: exit 2"                        status_is     missing_table 2
expect "missing_table: message"                       says_something missing_table

compare truncated start truncated
expect "truncated: slack line without endpoint, exit 2" status_is   truncated 2
expect "truncated: message"                           says_something truncated

# Tcl reads nan as a double, and its comparison then fails the script with
# status 1, which would count as a new failing endpoint.
compare nan_slack start nan_slack
expect "nan_slack: exit 2"                            status_is     nan_slack 2
expect "nan_slack: message"                           says_something nan_slack

compare no_slack start no_slack
expect "no_slack: exit 2"                             status_is     no_slack 2
expect "no_slack: message"                            says_something no_slack

compare no_start missing_start equal
expect "no_start: exit 2"                             status_is     no_start 2
expect "no_start: message"                            says_something no_start

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

if [ "$failed" -eq 0 ]; then
  rm -rf "$WORK"
else
  echo "work folder kept: $WORK"
fi
summary
