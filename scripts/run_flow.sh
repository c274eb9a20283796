#!/usr/bin/env bash
# =============================================================================
# run_flow.sh
# ORFS stages of a block, redone on changed content
# =============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 --block DIR --size SIZE --start platform|floorplan --work DIR" \
    "[--design NAME] [--rtl DIR]... [--make-var NAME=FILE]... [--settings 1|2] [--rounds]" \
    "[--source DIR] [--cores N] [--to STAGE]" >&2
  exit 2
}

block=""
design=""
rtl_dirs=()
make_vars=()
size=""
start=""
work=""
source_root="$(cd "$(dirname "$0")/.." && pwd)"
cores=4
settings=1
with_rounds=0
last=finish
while [ $# -gt 0 ]; do
  case "$1" in
    --block)    block="$2"; shift 2 ;;
    --design)   design="$2"; shift 2 ;;
    --rtl)      rtl_dirs+=("$2"); shift 2 ;;
    --make-var) make_vars+=("$2"); shift 2 ;;
    --size)     size="$2"; shift 2 ;;
    --start)    start="$2"; shift 2 ;;
    --work)     work="$2"; shift 2 ;;
    --source)   source_root="$(cd "$2" && pwd)"; shift 2 ;;
    --cores)    cores="$2"; shift 2 ;;
    --settings) settings="$2"; shift 2 ;;
    --rounds)   with_rounds=1; shift ;;
    --to)       last="$2"; shift 2 ;;
    *)          usage ;;
  esac
done
[ -n "$block" ] && [ -n "$size" ] && [ -n "$work" ] || usage
case "$settings" in 1|2) ;; *) usage ;; esac
case "$start" in platform|floorplan) ;; *) usage ;; esac
: "${FLOW_HOME:?FLOW_HOME is not set}"

# The second release's settings have repair rounds after routing; --rounds
# gives them to a start of the first release's settings too. The stamps of
# the stages before the rounds do not depend on it.
stages=(synth floorplan place cts route finish)
if [ "$settings" = 2 ] || [ "$with_rounds" = 1 ]; then
  stages=(synth floorplan place cts route rounds finish)
fi
case " ${stages[*]} " in *" $last "*) ;; *) echo "unknown stage $last" >&2; exit 2 ;; esac

# Block folder and RTL, relative to the source root unless absolute
case "$block" in /*) ;; *) block="$source_root/$block" ;; esac
[ -d "$block" ] || { echo "error: no block folder $block" >&2; exit 1; }
[ -n "$design" ] || design="$(basename "$block")"
[ ${#rtl_dirs[@]} -gt 0 ] || rtl_dirs=(rtl)
prefix="${design^^}"

flow="$block/flow"
rounds="$source_root/scripts/rounds"
config="$flow/config.mk"
[ -f "$config" ] || { echo "error: no $config" >&2; exit 1; }
mkdir -p "$work/stamps"
work="$(cd "$work" && pwd)"

# One run at a time in a work folder, or two would write the same results
exec 9> "$work/.lock"
flock -n 9 || { echo "error: another run holds $work" >&2; exit 1; }
results="$work/results/ihp-sg13g2/$design/base"

# Inputs of each stage. The floorplan takes the hook scripts that the block
# has, always in this order.
floorplan_files=""
for name in tracks fastroute io macros tapcell pdn feed; do
  [ -f "$flow/$name.tcl" ] && floorplan_files="$floorplan_files $flow/$name.tcl"
done
declare -A files=(
  [synth]="$flow/$design.sdc"
  [floorplan]="${floorplan_files# }"
  [place]=""
  [cts]="$flow/post_cts.tcl"
  [route]="$flow/global_route.tcl"
  [rounds]="$rounds/rounds.sh $rounds/extract.tcl $rounds/round.tcl $rounds/eco.tcl $rounds/check.tcl"
  [finish]=""
)
for file in ${files[synth]} ${files[cts]} ${files[route]}; do
  [ -f "$file" ] || { echo "error: no $file" >&2; exit 1; }
done
declare -A titles=(
  [synth]="Synthesis" [floorplan]="Floorplan" [place]="Placement"
  [cts]="Clock tree" [route]="Routing" [rounds]="Repair rounds" [finish]="Finishing"
)
declare -A targets=(
  [synth]="do-yosys-canonicalize do-yosys do-1_synth"
  [floorplan]="do-floorplan"
  [place]="do-place"
  [cts]="do-cts"
  [route]="do-route"
  [rounds]=""
  [finish]="do-finish do-gds"
)
declare -A outputs=(
  [synth]="1_synth.odb" [floorplan]="2_floorplan.odb" [place]="3_place.odb"
  [cts]="4_cts.odb" [route]="5_route.odb" [rounds]="5_4_rounds.odb" [finish]="6_final.gds"
)

# Every flow script must belong to a stage, or a change to it would go unseen
for script in "$flow"/*.tcl "$flow"/*.sdc; do
  [ -e "$script" ] || continue
  case " ${files[*]} " in
    *" $script "*) ;;
    *) case "$(basename "$script")" in
         floorplan_estimate.tcl) ;;
         *) echo "error: $script is an input of no stage" >&2; exit 1 ;;
       esac ;;
  esac
done

# Section of config.mk under a ruled title; the part before the first
# title is common to all stages
for stage in "${stages[@]}"; do
  grep -qx "# ${titles[$stage]}" "$config" || {
    echo "error: config.mk has no section '${titles[$stage]}'" >&2; exit 1; }
done
section() {
  awk -v want="$1" '
    /^# (Synthesis|Floorplan|Placement|Clock tree|Routing|Repair rounds|Finishing)$/ {
      current = substr($0, 3); next
    }
    current == want { print }' "$config"
}

rtl_files=""
for dir in "${rtl_dirs[@]}"; do
  case "$dir" in /*) ;; *) dir="$block/$dir" ;; esac
  found=$(find "$dir" -type f 2> /dev/null | sort) || true
  [ -n "$found" ] || { echo "error: no RTL in $dir" >&2; exit 1; }
  rtl_files="$rtl_files $found"
done

stamp=$(
  {
    echo "size=$size start=$start"
    [ "$settings" = 1 ] || echo "settings=$settings"
    openroad -version 2>&1
    yosys -V
    section ""
    # A file given to the flow on its command line counts by name here and
    # by content in the stage whose inputs hold it
    for variable in "${make_vars[@]}"; do echo "make-var ${variable%%=*}=$(basename "${variable#*=}")"; done
  } | sha256sum | cut -d' ' -f1
)

orfs=(make -C "$FLOW_HOME"
  DESIGN_CONFIG="$config" WORK_HOME="$work"
  "${prefix}_SIZE=$size" "${prefix}_START=$start"
  "${prefix}_SETTINGS=$settings" NUM_CORES="$cores" "${make_vars[@]}")

for stage in "${stages[@]}"; do
  text=$(section "${titles[$stage]}")
  inputs="${files[$stage]}"
  [ "$stage" = synth ] && inputs="$inputs $rtl_files"
  stamp=$(
    {
      echo "$stamp"
      echo "$text"
      for file in $inputs; do
        echo "$(basename "$file") $(sha256sum < "$file" | cut -d' ' -f1)"
      done
    } | sha256sum | cut -d' ' -f1
  )

  stamp_file="$work/stamps/$stage.sha256"
  if [ -f "$results/${outputs[$stage]}" ] && [ -f "$stamp_file" ] \
     && [ "$(cat "$stamp_file")" = "$stamp" ]; then
    echo "== $stage: unchanged, kept"
  else
    rm -f "$stamp_file"
    [ "$stage" = synth ] && rm -f "$results/clock_period.txt"
    echo "== $stage: running ($(date '+%H:%M:%S'))"
    begin=$(date +%s)
    if [ "$stage" = rounds ]; then
      "$rounds/rounds.sh" --results "$results" -- "${orfs[@]}"
    else
      # shellcheck disable=SC2086
      "${orfs[@]}" ${targets[$stage]}
    fi
    [ -f "$results/${outputs[$stage]}" ] || {
      echo "error: $stage left no ${outputs[$stage]}" >&2; exit 1; }
    echo "$stamp" > "$stamp_file"
    echo "== $stage: done in $(( $(date +%s) - begin )) s"
  fi

  [ "$stage" = "$last" ] && break
done
