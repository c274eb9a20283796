#!/usr/bin/env bash
# =============================================================================
# test_figures.sh — the judge's summary of one judged layout
# =============================================================================
# scripts/figures.tcl exits with 1 when the judging is incomplete: a missing
# report, a missing current-density report, or a check that ended in an
# error, except the frozen check on a layout that is the start's itself.

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FIGURES=$(realpath -m "${FIGURES_TCL:-$ROOT/scripts/figures.tcl}")
CASES=$ROOT/tests/cases/figures
WORK=${FIGURES_WORK:-$ROOT/build/scripts-test/figures}

passed=0
failed=0
pass() { echo "ok   $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1${2:+ ($2)}"; failed=$((failed + 1)); }
summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

if ! command -v tclsh > /dev/null; then
  fail "tclsh" "not found"; summary; exit 1
fi
if [ ! -f "$FIGURES" ]; then
  fail "script: $FIGURES" "missing"; summary; exit 1
fi
mkdir -p "$WORK"

# case, expected exit status, a line the summary must hold
expect() {
  local name=$1 want=$2 line=$3
  if [ ! -d "$CASES/$name" ]; then
    fail "$name" "no case folder"
    return
  fi
  tclsh "$FIGURES" "$CASES/$name" full > "$WORK/$name.out" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    fail "$name" "exit $got, expected $want"
  elif ! grep -qF -- "$line" "$WORK/$name.out"; then
    fail "$name" "no line '$line'"
  else
    pass "$name: exit $want"
  fi
}

expect clean           0 "em full: RESULT PASS 0 violations"
expect routing_killed  1 "the check routing of full did not run to its end"
expect frozen_self     0 "frozen: the layout is the start's own, so nothing was compared"
expect frozen_other    1 "the check frozen of full did not run to its end"
expect frozen_no_items 1 "the check frozen of full did not run to its end"
expect lvs_error       1 "the check lvs of decks did not run to its end"
expect no_em           1 "em full: no report"
expect fail_only       0 "drop/VDD"

summary
