#!/usr/bin/env bash
# =============================================================================
# release_summary.sh — figures of a release run in one file
# =============================================================================
# release_summary.sh RELEASE_DIR   prints the commit, stage times and figures

set -uo pipefail
release=${1:?usage: release_summary.sh RELEASE_DIR}
full=$(dirname "$release")
status=0

# Each item is printed whole, and a missing one is named
show() {
  local title=$1 path=$2
  echo "== $title ($path)"
  if [ -s "$path" ]; then
    cat "$path"
  else
    echo "missing"
    status=1
  fi
  echo
}

show "commit" "$release/commit.txt"
show "stage times" "$release/times.txt"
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
