#!/usr/bin/env bash
# =============================================================================
# test_subset_search.sh — clean-prefix search of a broken change list
# =============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LIBRARY=$(realpath -m "${SUBSET_SEARCH_LIB:-$ROOT/scripts/subset_search.sh}")
CASES=$ROOT/tests/cases/subset_search
cd "$ROOT"

passed=0
failed=0

pass() { echo "ok   $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1${2:+ ($2)}"; failed=$((failed + 1)); }

summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

if [ ! -f "$LIBRARY" ]; then
  fail "library: $LIBRARY" "missing"
  summary
  exit 1
fi
if ! bash -c 'source "$1" > /dev/null 2>&1 && declare -F subset_search > /dev/null' bash "$LIBRARY"; then
  fail "library: $LIBRARY" "cannot be sourced, or defines no subset_search"
  summary
  exit 1
fi
pass "library: $LIBRARY defines subset_search"

PARENT=${SUBSET_SEARCH_WORK:-${TMPDIR:-/tmp}}
mkdir -p "$PARENT"
WORK=$(mktemp -d "$PARENT/subset_search.XXXXXX")

# -----------------------------------------------------------------------------
# Trial commands
# -----------------------------------------------------------------------------

# Every trial command logs its arguments, and a missing list or folder is a
# crash (status 4), so that it is never read as a broken prefix.
judge_prefix() {
  printf '%s\t%s\n' "$1" "$2" >> "$TRIAL_LOG"
  [ -f "$1" ] && [ -d "$2" ] || return 4
  if grep -q "^GROUP $BROKEN_GROUP " "$1"; then
    return 1
  fi
  return 0
}

crash_or_judge() {
  if [ "$(basename "$2")" = "trial$CRASH_TRIAL" ]; then
    printf '%s\t%s\n' "$1" "$2" >> "$TRIAL_LOG"
    return 3
  fi
  judge_prefix "$@"
}

slow_judge() {
  sleep "$TRIAL_SLEEP"
  judge_prefix "$@"
}

export -f judge_prefix crash_or_judge slow_judge

mkdir -p "$WORK/bin"
cat > "$WORK/bin/always_broken" <<'EOF'
#!/bin/sh
printf '%s\t%s\n' "$1" "$2" >> "$TRIAL_LOG"
[ -f "$1" ] && [ -d "$2" ] || exit 4
exit 1
EOF
chmod +x "$WORK/bin/always_broken"

# -----------------------------------------------------------------------------
# Running one search
# -----------------------------------------------------------------------------

# search CASE BASH_OPTIONS ARGS...: sources the library in a fresh shell and
# calls subset_search with ARGS, which name CASE/out as the output folder.
# The returned file is written only when subset_search returns to its
# caller. The shell starts in CASE, so that files written to a relative or
# empty path stay out of the checkout.
search() {
  local case=$WORK/$1 options=$2
  shift 2
  mkdir -p "$case/out"
  : > "$case/calls"
  (cd "$case" && TRIAL_LOG=$case/calls CASE_DIR=$case LIBRARY=$LIBRARY \
    timeout 120 bash $options -c '
      source "$LIBRARY"
      subset_search "$@"
      status=$?
      echo "$status" > "$CASE_DIR/returned"
      exit "$status"' bash "$@" > "$case/output.txt" 2>&1)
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

# status_is CASE N: subset_search returned N to its caller
status_is() {
  local case=$WORK/$1 status
  status=$(cat "$case/status")
  if [ "$status" = 124 ]; then why="timed out after 120 s"; return 1; fi
  if [ ! -f "$case/returned" ]; then why="the shell ended with status $status before subset_search returned"; return 1; fi
  status=$(cat "$case/returned")
  [ "$status" = "$2" ] || { why="returned $status"; return 1; }
}

# trials_are CASE "K:RESULT...": the trial lines of search.txt, in order
trials_are() {
  local file=$WORK/$1/out/search.txt found line
  [ -f "$file" ] || { why="no search.txt"; return 1; }
  while read -r line; do
    [[ $line =~ ^trial\ [0-9]+\ (clean|broken)\ [0-9]+(\.[0-9]+)?$ ]] \
      || { why="trial line '$line'"; return 1; }
  done < <(grep '^trial' "$file")
  found=$(awk '$1 == "trial" { printf "%s%s:%s", sep, $2, $3; sep = " " }' "$file")
  [ "$found" = "$2" ] || { why="trials '$found'"; return 1; }
}

# best_is CASE "best K REASON": the last line of search.txt, and no other
# line than the trials before it
best_is() {
  local file=$WORK/$1/out/search.txt last
  [ -f "$file" ] || { why="no search.txt"; return 1; }
  last=$(tail -n 1 "$file")
  [ "$last" = "$2" ] || { why="last line '$last'"; return 1; }
  [ "$(grep -c -v '^trial ' "$file")" -eq 1 ] || { why="$(grep -c -v '^trial ' "$file") lines that are not trial lines"; return 1; }
}

# no_best_line CASE: search.txt, where there is one, claims no result
no_best_line() {
  local file=$WORK/$1/out/search.txt
  if [ -f "$file" ] && grep -q '^best' "$file"; then why="search.txt has '$(grep '^best' "$file")'"; return 1; fi
}

# unjudged CASE K: search.txt does not call trial K clean or broken
unjudged() {
  local file=$WORK/$1/out/search.txt
  if [ -f "$file" ] && grep -Eq "^trial $2 (clean|broken)" "$file"; then
    why="search.txt has '$(grep -E "^trial $2 " "$file")'"; return 1
  fi
}

# best_link CASE K: best is a link to trialK, or absent for K = 0
best_link() {
  local out=$WORK/$1/out
  if [ "$2" -eq 0 ]; then
    [ ! -e "$out/best" ] && [ ! -L "$out/best" ] || { why="best exists"; return 1; }
    return 0
  fi
  [ -L "$out/best" ] || { why="best is not a symbolic link"; return 1; }
  [ "$(basename "$(readlink "$out/best")")" = "trial$2" ] && [ "$out/best" -ef "$out/trial$2" ] \
    || { why="best points to '$(readlink "$out/best")'"; return 1; }
}

# calls_are CASE "K...": the trial command ran on these prefixes, in order,
# with DIR/trialK/changes and DIR/trialK as its arguments
calls_are() {
  local case=$WORK/$1 found= changes folder k
  while IFS=$'\t' read -r changes folder; do
    k=$(basename "$folder")
    k=${k#trial}
    [ "$changes" -ef "$case/out/trial$k/changes" ] && [ "$folder" -ef "$case/out/trial$k" ] \
      || { why="called with '$changes' '$folder'"; return 1; }
    found="$found${found:+ }$k"
  done < "$case/calls"
  [ "$found" = "$2" ] || { why="trials run '$found'"; return 1; }
}

# folders_are CASE "K...": the trial folders under the output folder
folders_are() {
  local found
  found=$(cd "$WORK/$1/out" && ls -d trial* 2> /dev/null | sed 's/^trial//' | sort -n | tr '\n' ' ' | sed 's/ $//')
  [ "$found" = "$2" ] || { why="trial folders '$found'"; return 1; }
}

# prefix LIST K: the header and the records of the first K groups
prefix() {
  awk -v k="$2" '/^GROUP[ \t]/ { n++ } n <= k' "$1"
}

# prefixes_match CASE LIST: every trial folder holds its prefix of LIST
prefixes_match() {
  local folder k
  for folder in "$WORK/$1"/out/trial*; do
    [ -d "$folder" ] || continue
    k=${folder##*/trial}
    cmp -s <(prefix "$2" "$k") "$folder/changes" || { why="trial$k/changes differs from the first $k groups"; return 1; }
  done
}

# best_lines CASE LIST GROUP: best/changes holds exactly the lines of LIST
# above GROUP
best_lines() {
  local line
  line=$(grep -n "^GROUP $3 " "$2" | cut -d: -f1)
  [ -f "$WORK/$1/out/best/changes" ] || { why="no best/changes"; return 1; }
  cmp -s <(head -n $((line - 1)) "$2") "$WORK/$1/out/best/changes" || { why="best/changes differs"; return 1; }
}

# names_trial CASE K: the message names trial K
names_trial() {
  grep -Eq "trial ?$2([^0-9]|$)" "$WORK/$1/output.txt" \
    || { why="output '$(head -c 200 "$WORK/$1/output.txt" | tr '\n' ' ')'"; return 1; }
}

# says_something CASE: a message was printed
says_something() {
  [ -s "$WORK/$1/output.txt" ] || { why="no message"; return 1; }
}

# seconds_at_least CASE K S: trial K took at least S seconds
seconds_at_least() {
  local seconds
  seconds=$(awk -v k="$2" '$1 == "trial" && $2 == k { print $4 }' "$WORK/$1/out/search.txt")
  [ -n "$seconds" ] && awk -v s="$seconds" -v least="$3" 'BEGIN { exit !(s >= least) }' \
    || { why="trial $2 took '$seconds' s"; return 1; }
}

TWELVE=$CASES/twelve_groups.changes

# -----------------------------------------------------------------------------
# Group 9 of 12 breaks timing
# -----------------------------------------------------------------------------

# Bisection from (0, 12): 6 clean, 9 broken, 7 clean, 8 clean, four trials,
# which is ceil(log2(12)).
BROKEN_GROUP=g9 search g9_breaks "" --list "$TWELVE" --out "$WORK/g9_breaks/out" --trial judge_prefix
expect "g9_breaks: status 0"                         status_is      g9_breaks 0
expect "g9_breaks: trials 6 9 7 8, ceil(log2 12)"    calls_are      g9_breaks "6 9 7 8"
expect "g9_breaks: search.txt trial lines"           trials_are     g9_breaks "6:clean 9:broken 7:clean 8:clean"
expect "g9_breaks: best 8 bounds"                    best_is        g9_breaks "best 8 bounds"
expect "g9_breaks: best links to trial8"             best_link      g9_breaks 8
expect "g9_breaks: trial folders 6 to 9 only"        folders_are    g9_breaks "6 7 8 9"
expect "g9_breaks: every trial list is its prefix"   prefixes_match g9_breaks "$TWELVE"
expect "g9_breaks: best/changes holds the lines above GROUP g9" best_lines g9_breaks "$TWELVE" g9

# A deadline an hour ahead changes nothing.
BROKEN_GROUP=g9 search far_deadline "" --list "$TWELVE" --out "$WORK/far_deadline/out" --trial judge_prefix \
  --deadline $(($(date +%s) + 3600))
expect "far_deadline: status 0"                      status_is      far_deadline 0
expect "far_deadline: best 8 bounds"                 best_is        far_deadline "best 8 bounds"

# pgstrap_run.sh runs under errexit, nounset and pipefail, and a broken
# trial must not end its shell.
BROKEN_GROUP=g9 search strict_caller "-euo pipefail" --list "$TWELVE" --out "$WORK/strict_caller/out" --trial judge_prefix
expect "strict_caller: status 0 under set -euo pipefail" status_is  strict_caller 0
expect "strict_caller: best 8 bounds"                best_is        strict_caller "best 8 bounds"

# -----------------------------------------------------------------------------
# No clean prefix
# -----------------------------------------------------------------------------

search all_broken "" --list "$TWELVE" --out "$WORK/all_broken/out" --trial "$WORK/bin/always_broken"
expect "all_broken: status 0"                        status_is      all_broken 0
expect "all_broken: trials 6 3 1 in order"           calls_are      all_broken "6 3 1"
expect "all_broken: search.txt trial lines"          trials_are     all_broken "6:broken 3:broken 1:broken"
expect "all_broken: best 0 bounds"                   best_is        all_broken "best 0 bounds"
expect "all_broken: no best link"                    best_link      all_broken 0

# One group leaves the bounds one apart, so nothing runs.
search one_group "" --list "$CASES/one_group.changes" --out "$WORK/one_group/out" --trial "$WORK/bin/always_broken"
expect "one_group: status 0"                         status_is      one_group 0
expect "one_group: no trial run"                     calls_are      one_group ""
expect "one_group: best 0 bounds"                    best_is        one_group "best 0 bounds"
expect "one_group: no trial folder"                  folders_are    one_group ""
expect "one_group: no best link"                     best_link      one_group 0

# -----------------------------------------------------------------------------
# Trial that fails to run
# -----------------------------------------------------------------------------

BROKEN_GROUP=g9 CRASH_TRIAL=9 search crash "" --list "$TWELVE" --out "$WORK/crash/out" --trial crash_or_judge
expect "crash: status 2"                             status_is      crash 2
expect "crash: no trial after the crash"             calls_are      crash "6 9"
expect "crash: message names trial 9"                names_trial    crash 9
expect "crash: no best line"                         no_best_line   crash
expect "crash: trial 9 neither clean nor broken"     unjudged       crash 9

search not_found "" --list "$TWELVE" --out "$WORK/not_found/out" --trial subset_search_no_such_command
expect "not_found: status 2"                         status_is      not_found 2
expect "not_found: message names trial 6"            names_trial    not_found 6
expect "not_found: no best line"                     no_best_line   not_found
expect "not_found: trial 6 neither clean nor broken" unjudged       not_found 6

# -----------------------------------------------------------------------------
# Trial and time limits
# -----------------------------------------------------------------------------

BROKEN_GROUP=g9 search max_trials_1 "" --list "$TWELVE" --out "$WORK/max_trials_1/out" --trial judge_prefix --max-trials 1
expect "max_trials_1: status 0"                      status_is      max_trials_1 0
expect "max_trials_1: one trial"                     calls_are      max_trials_1 "6"
expect "max_trials_1: search.txt trial lines"        trials_are     max_trials_1 "6:clean"
expect "max_trials_1: best 6 trials"                 best_is        max_trials_1 "best 6 trials"
expect "max_trials_1: best links to trial6"          best_link      max_trials_1 6

BROKEN_GROUP=g9 search max_trials_2 "" --list "$TWELVE" --out "$WORK/max_trials_2/out" --trial judge_prefix --max-trials 2
expect "max_trials_2: trials 6 9"                    calls_are      max_trials_2 "6 9"
expect "max_trials_2: best 6 trials"                 best_is        max_trials_2 "best 6 trials"

# Only the whole list of 300 groups is broken. Eight clean trials leave the
# bounds at 298 and 300, so the default limit ends the search.
awk 'NR <= 3' "$TWELVE" > "$WORK/long.changes"
for group in $(seq 1 300); do
  printf 'GROUP g%d strap VDD.full.%d\n' "$group" "$group"
  printf 'WIRE g%d VDD TopMetal1 %d 12000 %d 418000\n' "$group" $((12000 + group * 1220)) $((14200 + group * 1220))
done >> "$WORK/long.changes"
BROKEN_GROUP=g300 search default_trials "" --list "$WORK/long.changes" --out "$WORK/default_trials/out" --trial judge_prefix
expect "default_trials: status 0"                    status_is      default_trials 0
expect "default_trials: eight trials"                calls_are      default_trials "150 225 262 281 290 295 297 298"
expect "default_trials: best 298 trials"             best_is        default_trials "best 298 trials"
expect "default_trials: every trial list is its prefix" prefixes_match default_trials "$WORK/long.changes"

BROKEN_GROUP=g9 search past_deadline "" --list "$TWELVE" --out "$WORK/past_deadline/out" --trial judge_prefix \
  --deadline $(($(date +%s) - 60))
expect "past_deadline: status 0"                     status_is      past_deadline 0
expect "past_deadline: no trial run"                 calls_are      past_deadline ""
expect "past_deadline: best 0 deadline"              best_is        past_deadline "best 0 deadline"
expect "past_deadline: no best link"                 best_link      past_deadline 0

# The first trial takes 5 s and outlasts a deadline 3 s ahead.
BROKEN_GROUP=g9 TRIAL_SLEEP=5 search mid_deadline "" --list "$TWELVE" --out "$WORK/mid_deadline/out" --trial slow_judge \
  --deadline $(($(date +%s) + 3))
expect "mid_deadline: status 0"                      status_is      mid_deadline 0
expect "mid_deadline: one trial"                     calls_are      mid_deadline "6"
expect "mid_deadline: best 6 deadline"               best_is        mid_deadline "best 6 deadline"
expect "mid_deadline: best links to trial6"          best_link      mid_deadline 6
expect "mid_deadline: trial 6 took at least 4 s"     seconds_at_least mid_deadline 6 4

# -----------------------------------------------------------------------------
# Argument errors
# -----------------------------------------------------------------------------

BROKEN_GROUP=g9 search no_trial "" --list "$TWELVE" --out "$WORK/no_trial/out"
BROKEN_GROUP=g9 search no_list "" --out "$WORK/no_list/out" --trial judge_prefix
BROKEN_GROUP=g9 search no_out "" --list "$TWELVE" --trial judge_prefix
BROKEN_GROUP=g9 search missing_list "" --list "$CASES/no_such.changes" --out "$WORK/missing_list/out" --trial judge_prefix
BROKEN_GROUP=g9 search no_groups "" --list "$CASES/no_groups.changes" --out "$WORK/no_groups/out" --trial judge_prefix
for case in no_trial no_list no_out missing_list no_groups; do
  expect "$case: status 2"                           status_is      $case 2
  expect "$case: message"                            says_something $case
  expect "$case: no trial run"                       calls_are      $case ""
  expect "$case: no best line"                       no_best_line   $case
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

if [ "$failed" -eq 0 ]; then
  rm -rf "$WORK"
else
  echo "work folder kept: $WORK"
fi
summary
