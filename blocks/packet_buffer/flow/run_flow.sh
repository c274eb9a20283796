#!/usr/bin/env bash
# =============================================================================
# run_flow.sh
# ORFS stages of the packet buffer, redone on changed content
# =============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 --size full|small|drop --start platform|floorplan --work DIR" \
    "[--settings 1|2] [--source DIR] [--cores N] [--to STAGE]" >&2
  exit 2
}

size=""
start=""
work=""
source_root="$(cd "$(dirname "$0")/../../.." && pwd)"
cores=4
settings=1
last=finish
while [ $# -gt 0 ]; do
  case "$1" in
    --size)   size="$2"; shift 2 ;;
    --start)  start="$2"; shift 2 ;;
    --work)   work="$2"; shift 2 ;;
    --source) source_root="$(cd "$2" && pwd)"; shift 2 ;;
    --cores)  cores="$2"; shift 2 ;;
    --settings) settings="$2"; shift 2 ;;
    --to)     last="$2"; shift 2 ;;
    *)        usage ;;
  esac
done
case "$size" in full|small|drop) ;; *) usage ;; esac
case "$settings" in 1|2) ;; *) usage ;; esac
[ "$size" != drop ] || [ "$settings" = 2 ] || { echo "error: the drop is built with settings 2" >&2; exit 2; }
case "$start" in platform|floorplan) ;; *) usage ;; esac
[ -n "$work" ] || usage
: "${FLOW_HOME:?FLOW_HOME is not set}"

stages=(synth floorplan place cts route finish)
[ "$settings" = 2 ] && stages=(synth floorplan place cts route rounds finish)
case " ${stages[*]} " in *" $last "*) ;; *) echo "unknown stage $last" >&2; exit 2 ;; esac

flow="$source_root/blocks/packet_buffer/flow"
rtl="$source_root/blocks/packet_buffer/rtl"
drop="$source_root/blocks/packet_buffer/drop"
rounds="$source_root/scripts/rounds"
config="$flow/config.mk"
mkdir -p "$work/stamps"
work="$(cd "$work" && pwd)"

# One run at a time in a work folder, or two would write the same results
exec 9> "$work/.lock"
flock -n 9 || { echo "error: another run holds $work" >&2; exit 1; }
results="$work/results/ihp-sg13g2/packet_buffer/base"

# Inputs of each stage
declare -A files=(
  [synth]="$flow/packet_buffer.sdc"
  [floorplan]="$flow/tracks.tcl $flow/fastroute.tcl $flow/io.tcl $flow/macros.tcl $flow/tapcell.tcl $flow/pdn.tcl $flow/feed.tcl"
  [place]=""
  [cts]="$flow/post_cts.tcl"
  [route]="$flow/global_route.tcl"
  [rounds]="$rounds/rounds.sh $rounds/extract.tcl $rounds/round.tcl $rounds/eco.tcl"
  [finish]=""
)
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

rtl_files=$(find "$rtl" -type f | sort)
[ -n "$rtl_files" ] || { echo "error: no RTL in $rtl" >&2; exit 1; }

stamp=$(
  {
    echo "size=$size start=$start"
    [ "$settings" = 1 ] || echo "settings=$settings"
    openroad -version 2>&1
    yosys -V
    section ""
  } | sha256sum | cut -d' ' -f1
)

orfs=(make -C "$FLOW_HOME"
  DESIGN_CONFIG="$config" WORK_HOME="$work"
  PACKET_BUFFER_SIZE="$size" PACKET_BUFFER_START="$start"
  PACKET_BUFFER_SETTINGS="$settings" NUM_CORES="$cores")
make_orfs() {
  "${orfs[@]}" "$@"
}

for stage in "${stages[@]}"; do
  text=$(section "${titles[$stage]}")
  inputs="${files[$stage]}"
  [ "$stage" = synth ] && inputs="$inputs $rtl_files"
  [ "$stage" = synth ] && [ "$size" = drop ] && inputs="$inputs $(find "$drop" -type f | sort)"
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
      make_orfs ${targets[$stage]}
    fi
    [ -f "$results/${outputs[$stage]}" ] || {
      echo "error: $stage left no ${outputs[$stage]}" >&2; exit 1; }
    echo "$stamp" > "$stamp_file"
    echo "== $stage: done in $(( $(date +%s) - begin )) s"
  fi

  [ "$stage" = "$last" ] && break
done
