#!/usr/bin/env bash
# =============================================================================
# release_summary.sh — figures of a release run in one file
# =============================================================================
# release_summary.sh RELEASE_DIR                               first release
# release_summary.sh RELEASE_DIR 2 FIRST PREDROP DROP PARSER   second release, with each block's run folder
#                                                              (PARSER - for a run without the parser)

set -uo pipefail
[ $# -eq 1 ] || { [ $# -eq 6 ] && [ "$2" = 2 ]; } \
  || { echo "usage: release_summary.sh RELEASE_DIR [2 FIRST PREDROP DROP PARSER]" >&2; exit 2; }
release=$1
status=0

# Each item is printed whole, and a missing one is named
show() {
  local title=$1 path=$2
  echo "== $title ($path)"
  if [ "${path#-/}" != "$path" ] || [ "${path#*compare-parser}" != "$path" -a "${parser:-}" = - ]; then
    echo "left out of this run"
  elif [ -s "$path" ]; then
    cat "$path"
  else
    echo "missing"
    status=1
  fi
  echo
}

show "commit" "$release/commit.txt"
show "stage times" "$release/times.txt"

# -----------------------------------------------------------------------------
# First release
# -----------------------------------------------------------------------------

if [ $# -eq 1 ]; then
  full=$(dirname "$release")
  for start in platform floorplan; do
    show "$start start" "$full/$start/start/figures.txt"
    show "$start start, judge times" "$full/$start/start/times.txt"
    show "$start no-edit rerun" "$full/$start/noedit_judge/figures.txt"
    show "$start pgstrap at 1%, step times" "$full/$start-share1/pgstrap/times.txt"
    show "$start pgstrap at 1%, timing agreement" "$full/$start-share1/pgstrap/timing_agreement.txt"
    show "$start pgstrap at 1%, judged" "$full/$start-share1/result/figures.txt"
  done
  show "floorplan reach at 0.6%, step times" "$full/floorplan-share0.6/pgstrap/times.txt"
  show "floorplan reach at 0.6%, open spots of the probe" "$full/floorplan-share0.6/pgstrap/probe/report"
  show "floorplan reach at 0.6%, judged" "$full/floorplan-share0.6/result/figures.txt"
  show "floorplan baseline at 1%, judged" "$full/floorplan-share1/baseline_judge/figures.txt"
  show "floorplan baseline at 1%, slack against the start" "$full/floorplan-share1/baseline_judge/slack_against_start.txt"
  show "floorplan start, decks" "$full/floorplan/decks_extra/rules.txt"
  show "floorplan pgstrap at 1%, decks" "$full/floorplan-share1/result_decks_extra/rules.txt"
  show "floorplan baseline at 1%, decks" "$full/floorplan-share1/baseline_decks_extra/rules.txt"
  exit $status
fi

# -----------------------------------------------------------------------------
# Second release
# -----------------------------------------------------------------------------

first=$3 predrop=$4 drop=$5 parser=$6

start_items() {
  local title=$1 folder=$2
  show "$title start" "$folder/start/figures.txt"
  show "$title start, judge times" "$folder/start/times.txt"
}

tool_items() {
  local title=$1 folder=$2
  show "$title, step times" "$folder/pgstrap/times.txt"
  show "$title, timing agreement" "$folder/pgstrap/timing_agreement.txt"
  show "$title, report" "$folder/pgstrap/result/report"
  show "$title, open spots of the probe" "$folder/pgstrap/probe/report"
  show "$title, judged" "$folder/result/figures.txt"
}

baseline_items() {
  local title=$1 folder=$2
  show "$title, judged" "$folder/baseline_judge/figures.txt"
  show "$title, slack against the start" "$folder/baseline_judge/slack_against_start.txt"
}

picture() {
  local title=$1 path=$2
  echo "== $title ($path)"
  if [ "${path#*/parser-}" != "$path" ] && [ "$parser" = - ]; then
    echo "left out of this run"
  elif [ -s "$path" ]; then
    echo "$(stat -c %s "$path") bytes"
  else
    echo "missing"
    status=1
  fi
  echo
}

# Starts
start_items "first release floorplan" "$first/floorplan"
start_items "pre-drop floorplan" "$predrop/floorplan"
start_items "drop floorplan" "$drop/floorplan"
start_items "drop platform" "$drop/platform"
start_items "parser floorplan" "$parser/floorplan"
start_items "parser platform" "$parser/platform"

# No-edit reruns
show "first release floorplan no-edit rerun" "$first/floorplan/noedit_judge/figures.txt"
show "pre-drop floorplan no-edit rerun" "$predrop/floorplan/noedit_judge/figures.txt"
show "drop floorplan no-edit rerun" "$drop/floorplan/noedit_judge/figures.txt"
show "drop platform no-edit rerun" "$drop/platform/noedit_judge/figures.txt"
show "parser floorplan no-edit rerun" "$parser/floorplan/noedit_judge/figures.txt"
show "parser platform no-edit rerun" "$parser/platform/noedit_judge/figures.txt"

# Tool runs
tool_items "first release floorplan pgstrap at 1%" "$first/floorplan-share1"
tool_items "pre-drop floorplan pgstrap at 1%" "$predrop/floorplan-share1"
tool_items "pre-drop floorplan pgstrap at 0.6%" "$predrop/floorplan-share0.6"
tool_items "drop floorplan pgstrap at 1%" "$drop/floorplan-share1"
tool_items "drop floorplan pgstrap at 0.6%" "$drop/floorplan-share0.6"
tool_items "drop platform pgstrap at 0.6%" "$drop/platform-share0.6"
tool_items "parser floorplan pgstrap at 0.6%" "$parser/floorplan-share0.6"
tool_items "parser platform pgstrap at 0.6%" "$parser/platform-share0.6"

# Replays on the drop's floorplan start
tool_items "drop floorplan at 1%, pre-drop list replayed" "$drop/floorplan-share1-replay-predrop"
tool_items "drop floorplan at 1%, first release's list replayed" "$drop/floorplan-share1-replay-r1"

# Baselines
baseline_items "drop floorplan baseline at 1%" "$drop/floorplan-share1-share1"
baseline_items "drop floorplan baseline at 0.6%" "$drop/floorplan-share0.6-share0.6"
baseline_items "parser floorplan baseline at 0.6%" "$parser/floorplan-share0.6"

# Decks of each start and of each result, replay and baseline on it, and
# each run folder's decks against its start's
for start in "first release floorplan:$first/floorplan" \
             "pre-drop floorplan:$predrop/floorplan" "drop floorplan:$drop/floorplan" \
             "drop platform:$drop/platform" "parser floorplan:$parser/floorplan" \
             "parser platform:$parser/platform"; do
  show "${start%%:*} start, decks" "${start#*:}/decks_extra/rules.txt"
done
for run in "first release floorplan pgstrap at 1%:$first/floorplan-share1/result" \
           "pre-drop floorplan pgstrap at 1%:$predrop/floorplan-share1/result" \
           "pre-drop floorplan pgstrap at 0.6%:$predrop/floorplan-share0.6/result" \
           "drop floorplan pgstrap at 1%:$drop/floorplan-share1/result" \
           "drop floorplan pgstrap at 0.6%:$drop/floorplan-share0.6/result" \
           "drop platform pgstrap at 0.6%:$drop/platform-share0.6/result" \
           "parser floorplan pgstrap at 0.6%:$parser/floorplan-share0.6/result" \
           "parser platform pgstrap at 0.6%:$parser/platform-share0.6/result" \
           "drop floorplan at 1%, pre-drop list replayed:$drop/floorplan-share1-replay-predrop/result" \
           "drop floorplan at 1%, first release's list replayed:$drop/floorplan-share1-replay-r1/result" \
           "drop floorplan baseline at 1%:$drop/floorplan-share1-share1/baseline-share1" \
           "drop floorplan baseline at 0.6%:$drop/floorplan-share0.6-share0.6/baseline-share0.6" \
           "parser floorplan baseline at 0.6%:$parser/floorplan-share0.6/baseline"; do
  show "${run%%:*}, decks" "${run#*:}_decks_extra/rules.txt"
done
for stage in first-floorplan-1 predrop-floorplan-1 predrop-floorplan-0.6 drop-floorplan-1 drop-floorplan-0.6 \
             drop-platform-0.6 parser-floorplan-0.6 parser-platform-0.6 drop-floorplan-1-replay-predrop \
             drop-floorplan-1-replay-first drop-floorplan-1-share1 drop-floorplan-0.6-share0.6; do
  show "$stage, decks against the start" "$release/compare-$stage.log"
done

# Pictures
picture "first release floorplan pgstrap at 1%, picture" "$release/first-floorplan-share1.png"
picture "drop floorplan pgstrap at 1%, picture" "$release/drop-floorplan-share1.png"
picture "drop floorplan pgstrap at 0.6%, picture" "$release/drop-floorplan-share0.6.png"
picture "pre-drop floorplan pgstrap at 1%, picture" "$release/predrop-floorplan-share1.png"
picture "parser floorplan pgstrap at 0.6%, picture" "$release/parser-floorplan-share0.6.png"

exit $status
