#!/usr/bin/env bash
# =============================================================================
# pgstrap_run.sh — pgstrap on a routed block, with the timing guard
# =============================================================================

set -euo pipefail
STARTED=$(date +%s)

ROOT=$(cd "$(dirname "$0")/.." && pwd)
PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2
PGSTRAP_TCL=$ROOT/tcl/pgstrap.tcl
source "$ROOT/scripts/subset_search.sh"

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

usage() {
  cat >&2 <<'EOF'
usage: pgstrap_run.sh --odb 6_final.odb --out DIR --mode NAME:SDC... --power NAME:TSV...
           [--macro-lef FILE]... [--macro-gds FILE]... [--macro-lib-slow FILE]...
           [--macro-lib-fast FILE]... [--rules FILE] [--drop-limit-pct PCT]
           [--changes FILE | --replay FILE] [--noise-wns NS] [--noise-tns NS] [--cores N]
           [--time-limit SECONDS]
The first --mode is the main mode. --changes gives the first round's change
list in place of the engine's. --replay gives the engine a list made on an
earlier database, whose groups it checks on this one and selects on top of.
--time-limit is the run's time budget (2400 s).
EOF
  exit 2
}

ODB= OUT= RULES= DROP= GIVEN_CHANGES= REPLAY= NOISE_WNS=0 NOISE_TNS=0 CORES=3 TIME_LIMIT=2400
MODES=() POWER=() MACRO_LEF=() MACRO_GDS=() MACRO_SLOW=() MACRO_FAST=()
while [ $# -gt 0 ]; do
  case $1 in
    --odb)            ODB=$(realpath "$2") ;;
    --out)            OUT=$(realpath -m "$2") ;;
    --mode)           MODES+=("$2") ;;
    --power)          POWER+=("$2") ;;
    --macro-lef)      MACRO_LEF+=("$(realpath "$2")") ;;
    --macro-gds)      MACRO_GDS+=("$(realpath "$2")") ;;
    --macro-lib-slow) MACRO_SLOW+=("$(realpath "$2")") ;;
    --macro-lib-fast) MACRO_FAST+=("$(realpath "$2")") ;;
    --rules)          RULES=$(realpath "$2") ;;
    --drop-limit-pct) DROP=$2 ;;
    --changes)        GIVEN_CHANGES=$(realpath "$2") ;;
    --replay)         REPLAY=$(realpath "$2") ;;
    --noise-wns)      NOISE_WNS=$2 ;;
    --noise-tns)      NOISE_TNS=$2 ;;
    --cores)          CORES=$2 ;;
    --time-limit)     TIME_LIMIT=$2 ;;
    *) echo "pgstrap_run: unknown argument $1" >&2; usage ;;
  esac
  shift 2
done
if [ -n "$GIVEN_CHANGES" ] && [ -n "$REPLAY" ]; then
  echo "pgstrap_run: --changes and --replay exclude each other" >&2
  usage
fi
if [ -z "$ODB" ] || [ -z "$OUT" ] || [ ${#MODES[@]} -eq 0 ]; then
  echo "pgstrap_run: --odb, --out and at least one --mode are required" >&2
  usage
fi
if ! [[ $TIME_LIMIT =~ ^[0-9]+$ ]]; then
  echo "pgstrap_run: --time-limit takes whole seconds, not $TIME_LIMIT" >&2
  usage
fi
DEADLINE=$((STARTED + TIME_LIMIT))

declare -A SDC TABLE
for entry in "${MODES[@]}"; do
  SDC[${entry%%:*}]=$(realpath "${entry#*:}")
done
for entry in "${POWER[@]}"; do
  TABLE[${entry%%:*}]=$(realpath "${entry#*:}")
done
for mode in "${!SDC[@]}"; do
  if [ -z "${TABLE[$mode]:-}" ]; then
    echo "pgstrap_run: mode $mode has no --power table" >&2
    exit 2
  fi
done
MODE_NAMES=()
for entry in "${MODES[@]}"; do MODE_NAMES+=("${entry%%:*}"); done

for file in "$ODB" "${SDC[@]}" "${TABLE[@]}" "${MACRO_LEF[@]}" "${MACRO_GDS[@]}" \
            "${MACRO_SLOW[@]}" "${MACRO_FAST[@]}" ${RULES:+"$RULES"} ${GIVEN_CHANGES:+"$GIVEN_CHANGES"} \
            ${REPLAY:+"$REPLAY"}; do
  [ -r "$file" ] || { echo "pgstrap_run: cannot read $file" >&2; exit 1; }
done

mkdir -p "$OUT/tcl"
: > "$OUT/times.txt"

# Each step is timed, and its log kept. A failed step ends the run, except
# in a trial of the search, which reports it to the search instead.
run_step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "pgstrap_run: $name"
  if ! "$@" > "$OUT/$name.log" 2>&1; then
    echo "pgstrap_run: $name failed after $((SECONDS - started)) s, see $OUT/$name.log" >&2
    tail -15 "$OUT/$name.log" >&2
    return 1
  fi
  printf '%-40s %6d s\n' "$name" $((SECONDS - started)) | tee -a "$OUT/times.txt"
}

step() {
  run_step "$@" || exit 1
}

# -----------------------------------------------------------------------------
# Session scripts
# -----------------------------------------------------------------------------

SLOW_LIBS="$PLATFORM/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${MACRO_SLOW[*]}"
FAST_LIBS="$PLATFORM/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${MACRO_FAST[*]}"
export PGSTRAP_TCL SLOW_LIBS FAST_LIBS

cat > "$OUT/tcl/extract.tcl" <<'EOF'
read_db $::env(ODB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
EOF

# The export reads the clocks of its mode at one corner, and takes the net
# slacks of both corners from the one-corner timing sessions
cat > "$OUT/tcl/export.tcl" <<'EOF'
source $::env(PGSTRAP_TCL)
define_corners slow
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(ODB)
read_spef $::env(SLOW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
pgstrap::export -def $::env(DEF) -sidecar $::env(SIDECAR) -mode $::env(MODE) -power $::env(TABLE) \
    -slacks $::env(SLACKS) -network $::env(NETWORK)
EOF

# openroad's own network of each supply net, as signoff's drop analysis
# builds it, which the engine solves in place of a model of its own
cat > "$OUT/tcl/network.tcl" <<'EOF'
source $::env(PGSTRAP_TCL)
define_corners slow
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(ODB)
pgstrap::write_network -dir $::env(NETWORK) -lef $::env(TECH_LEF)
EOF

cat > "$OUT/tcl/apply.tcl" <<'EOF'
source $::env(PGSTRAP_TCL)
read_db $::env(ODB)
pgstrap::apply -changes $::env(CHANGES)
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
EOF

# One corner for each session, as signoff times it. An SDC written for
# signoff reads its mode and corner from SIGNOFF_MODE and SIGNOFF_ROLE.
cat > "$OUT/tcl/timing.tcl" <<'EOF'
source $::env(PGSTRAP_TCL)
define_corners $::env(CORNER)
foreach lib $::env(LIBS) { read_liberty -corner $::env(CORNER) $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_ROLE) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
pgstrap::write_timing -out $::env(TIMING) -mode $::env(MODE)
if {$::env(SLACKS) ne ""} {
    pgstrap::write_slacks -out $::env(SLACKS) -mode $::env(MODE)
}
EOF

cat > "$OUT/tcl/guard.tcl" <<'EOF'
source $::env(PGSTRAP_TCL)
set options [list -start $::env(START) -result $::env(RESULT) -out $::env(KEEPOUT) \
    -noise_wns_ns $::env(NOISE_WNS) -noise_tns_ns $::env(NOISE_TNS) \
    -start_caps $::env(START_CAPS) -result_caps $::env(RESULT_CAPS)]
if {$::env(GIVEN_RULES) ne ""} {
    lappend options -rules $::env(GIVEN_RULES)
}
set broken [pgstrap::guard {*}$options]
set channel [open $::env(VERDICT) w]
puts $channel $broken
close $channel
EOF

# -----------------------------------------------------------------------------
# Repeated steps
# -----------------------------------------------------------------------------

# Parasitics of a database at both corners. IHP's rules are nominal, so the
# capacitance is scaled as signoff's timing check does (1.12 slow, 0.88 fast).
extract() {
  local odb=$1 folder=$2
  mkdir -p "$folder"
  ODB=$odb SPEF=$folder/nominal.spef RCX_RULES=$PLATFORM/rcx_patterns.rules \
    openroad -exit -no_init -threads "$CORES" "$OUT/tcl/extract.tcl" || return 1
  grep -q '^\*C_UNIT 1 PF' "$folder/nominal.spef" || { echo "no '*C_UNIT 1 PF' in $folder/nominal.spef"; return 1; }
  awk '/^\*NAME_MAP/ { map = 1; next }
       map && /^\*[0-9]+ / { gsub(/\\/, "", $2); name[$1] = $2; next }
       /^\*(PORTS|D_NET)/ { map = 0 }
       /^\*D_NET/ { print ($2 in name ? name[$2] : $2), $3 }' "$folder/nominal.spef" > "$folder/caps.tsv"
  [ -s "$folder/caps.tsv" ] || { echo "no net capacitance in $folder/nominal.spef"; return 1; }
  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' "$folder/nominal.spef" > "$folder/slow.spef" &&
    sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' "$folder/nominal.spef" > "$folder/fast.spef"
}

# Timing of a database in every mode at both corners, at most CORES at once,
# with the net slacks too when a third argument is given
timing() {
  local odb=$1 folder=$2 with_slacks=${3:-} failed=0 mode corner libs slacks
  mkdir -p "$folder/timing"
  for mode in "${MODE_NAMES[@]}"; do
    for corner in slow fast; do
      libs=$SLOW_LIBS
      [ $corner = fast ] && libs=$FAST_LIBS
      slacks=
      [ -n "$with_slacks" ] && slacks=$folder/timing/$mode.$corner.slacks
      while [ "$(jobs -rp | wc -l)" -ge "$CORES" ]; do wait -n || failed=1; done
      CORNER=$corner LIBS=$libs ODB=$odb SPEF=$folder/$corner.spef SDC=${SDC[$mode]} MODE=$mode \
        TIMING=$folder/timing/$mode.$corner.timing SLACKS=$slacks \
        openroad -exit -no_init -threads 1 "$OUT/tcl/timing.tcl" > "$folder/timing/$mode.$corner.log" 2>&1 &
    done
  done
  while [ "$(jobs -rp | wc -l)" -gt 0 ]; do wait -n || failed=1; done
  for mode in "${MODE_NAMES[@]}"; do
    for corner in slow fast; do
      [ -s "$folder/timing/$mode.$corner.timing" ] || { echo "no timing of $mode $corner, see $folder/timing/$mode.$corner.log"; failed=1; }
      if [ -n "$with_slacks" ] && [ ! -s "$folder/timing/$mode.$corner.slacks" ]; then
        echo "no net slacks of $mode $corner, see $folder/timing/$mode.$corner.log"
        failed=1
      fi
    done
  done
  return $failed
}

apply_changes() {
  local changes=$1 folder=$2
  ODB=$ODB CHANGES=$changes ODB_OUT=$folder/6_final.odb DEF_OUT=$folder/6_final.def \
    openroad -exit -no_init -threads "$CORES" "$OUT/tcl/apply.tcl"
}

# GDS as ORFS streams it, with a .lyt whose LEF paths count from the DEF's
# folder, because klayout drops the vias of LEFs that it cannot find
stream() {
  local folder=$1 design
  design=$(awk '/^DESIGN /{print $2; exit}' "$folder/6_final.def")
  python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM/sg13g2.lyt" \
    --output "$folder/klayout.lyt" --lef-files "$PLATFORM/lef/sg13g2_tech.lef" \
    "$PLATFORM/lef/sg13g2_stdcell.lef" "${MACRO_LEF[@]}" --reference-dir "$folder" \
    --map-files "$PLATFORM"/*.map || return 1
  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
    klayout -zz -rd design_name="$design" -rd in_def="$folder/6_final.def" \
    -rd in_files="$PLATFORM/gds/sg13g2_stdcell.gds ${MACRO_GDS[*]}" -rd seal_file="" \
    -rd out_file="$folder/6_final.gds" -rd tech_file="$folder/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" || return 1
  [ -s "$folder/6_final.gds" ] || { echo "klayout wrote no $folder/6_final.gds"; return 1; }
}

guard() {
  local folder=$1 given=$2
  START=$OUT/start/timing RESULT=$folder/timing KEEPOUT=$folder/keepout.rules VERDICT=$folder/broken \
    START_CAPS=$OUT/start/caps.tsv RESULT_CAPS=$folder/caps.tsv \
    GIVEN_RULES=$given NOISE_WNS=$NOISE_WNS NOISE_TNS=$NOISE_TNS \
    openroad -exit -no_init -threads 1 "$OUT/tcl/guard.tcl"
}

ENGINE=$ROOT/target/release/pgstrap
export PGSTRAP_THREADS=$CORES
engine() {
  local folder=$1
  shift
  mkdir -p "$folder"
  local options=(--lef "$PLATFORM/lef/sg13g2_tech.lef" "$PLATFORM/lef/sg13g2_stdcell.lef" "${MACRO_LEF[@]}"
                 --def "$OUT/start/6_final.def" --sidecar) mode
  for mode in "${MODE_NAMES[@]}"; do options+=("$OUT/start/$mode.sidecar"); done
  [ ${#MACRO_SLOW[@]} -gt 0 ] && options+=(--liberty "${MACRO_SLOW[@]}")
  [ -n "$DROP" ] && options+=(--drop-limit-pct "$DROP")
  "$ENGINE" fix "${options[@]}" "$@" --changes "$folder/changes" --report "$folder/report" || return 1
  [ -s "$folder/changes" ] && [ -s "$folder/report" ] || { echo "the engine wrote no change list or report in $folder"; return 1; }
}

# Rounds and the empty list: apply, stream, extract, time and guard
time_layout() {
  local name=$1 folder=$2 given=$3
  step "${name}_apply" apply_changes "$folder/changes" "$folder"
  step "${name}_gds" stream "$folder"
  step "${name}_extract" extract "$folder/6_final.odb" "$folder"
  step "${name}_timing" timing "$folder/6_final.odb" "$folder"
  step "${name}_guard" guard "$folder" "$given"
  grep '^# ' "$folder/keepout.rules" | sed -n '2,$p'
}

# A trial of the search replays its prefix with the rules of the round that
# broke, and is timed as a round is, without the GDS. It returns 0 when
# clean, 1 when broken and 2 when a step fails.
trial_layout() {
  local prefix=$1 folder=$2 name verdict
  name=$(basename "$folder")
  cp "$prefix" "$folder/prefix" || return 2
  run_step "${name}_fix" engine "$folder" --replay "$folder/prefix" --withdraw-only \
    ${SEARCH_RULES:+--rules "$SEARCH_RULES"} || return 2
  run_step "${name}_apply" apply_changes "$folder/changes" "$folder" || return 2
  run_step "${name}_extract" extract "$folder/6_final.odb" "$folder" || return 2
  run_step "${name}_timing" timing "$folder/6_final.odb" "$folder" || return 2
  run_step "${name}_guard" guard "$folder" "$SEARCH_RULES" || return 2
  verdict=$(cat "$folder/broken") || return 2
  if ! [[ $verdict =~ ^[0-9]+$ ]]; then
    echo "pgstrap_run: $name has no guard verdict in $folder/broken" >&2
    return 2
  fi
  [ "$verdict" = 0 ] && return 0
  return 1
}

count_groups() {
  awk '$1 == "GROUP" { count++ } END { print count + 0 }' "$1"
}

# Worst drop in mV over the report's NET records, before (4) or after (5)
# the edits, and the sum of the worst drops of every net and mode
worst_drop() {
  awk -v column="$2" '$1 == "NET" && $6 == "mV" { if (!seen || $column + 0 > worst) worst = $column + 0; sum += $column; seen = 1 }
    END { if (!seen) exit 1; printf "%.3f %.3f\n", worst, sum }' "$1"
}

kept_metal() {
  awk '$1 == "GROUP" && $5 == "kept" { metal += $7 } END { printf "%.3f\n", metal }' "$1"
}

# Best clean layout so far. A lower worst drop wins, then a lower sum of the
# worst drops of every net and mode, then less metal, and a full tie goes to
# a layout that has a folder over the start. The sum decides where the worst
# node cannot be relieved, which would otherwise leave every layout tied with
# the start. A drop of "-" was never read, which happens only when a given
# first list meets the bars.
BEST= BEST_DROP= BEST_SUM= BEST_METAL=
consider() {
  local name=$1 drop=$2 metal=$3 sum
  read -r drop sum <<< "$drop"
  sum=${sum:--}
  printf 'pgstrap_run: clean  %-24s %10s mV %10s mV summed %12s um2\n' "$name" "$drop" "$sum" "$metal"
  if [ -z "$BEST" ] || awk -v drop="$drop" -v sum="$sum" -v metal="$metal" -v best_drop="$BEST_DROP" \
       -v best_sum="$BEST_SUM" -v best_metal="$BEST_METAL" \
       -v best_start="$([ "$BEST" = start ] && echo 1 || echo 0)" 'BEGIN {
         if (best_drop == "-") exit 0
         if (drop == "-") exit 1
         if (drop + 0 != best_drop + 0) exit !(drop + 0 < best_drop + 0)
         if (sum + 0 != best_sum + 0) exit !(sum + 0 < best_sum + 0)
         if (metal + 0 != best_metal + 0) exit !(metal + 0 < best_metal + 0)
         exit !best_start }'; then
    BEST=$name BEST_DROP=$drop BEST_SUM=$sum BEST_METAL=$metal
  fi
}

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

step start_extract extract "$ODB" "$OUT/start"
step start_timing timing "$ODB" "$OUT/start" slacks
step start_network env ODB="$ODB" NETWORK="$OUT/start/network" TECH_LEF="$PLATFORM/lef/sg13g2_tech.lef" \
  openroad -exit -no_init -threads "$CORES" "$OUT/tcl/network.tcl"

for mode in "${MODE_NAMES[@]}"; do
  step "start_export_$mode" env ODB="$ODB" SDC="${SDC[$mode]}" MODE="$mode" TABLE="${TABLE[$mode]}" \
    SLOW_SPEF="$OUT/start/slow.spef" SLACKS="$OUT/start/timing/$mode.slow.slacks $OUT/start/timing/$mode.fast.slacks" \
    NETWORK="$OUT/start/network" \
    DEF="$OUT/start/6_final.def" SIDECAR="$OUT/start/$mode.sidecar" \
    openroad -exit -no_init -threads "$CORES" "$OUT/tcl/export.tcl"
done

# A given first list lets the run go on without the engine, until a round
# needs it
if [ -n "$GIVEN_CHANGES" ]; then
  if ! cargo build --release --manifest-path "$ROOT/crates/pgstrap/Cargo.toml" -j "$CORES" > "$OUT/engine_build.log" 2>&1; then
    echo "pgstrap_run: the engine does not build (see $OUT/engine_build.log); rounds after the first cannot run"
    ENGINE=/nonexistent
  fi
else
  step engine_build cargo build --release --manifest-path "$ROOT/crates/pgstrap/Cargo.toml" -j "$CORES"
fi

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

# Round 1 selects, rounds 2 to 4 select again around the kept-out nets, and
# every later round only withdraws. Every round applies its list to the start.
round=1
rules=$RULES
empty=
stopped=
RESERVE=0 ROUND_SECONDS=0
BROKEN= BROKEN_RULES=
while :; do
  # Once the time left holds no more than the search and one round, the
  # rounds end and the start stands as the clean layout to beat. In the third
  # reach run the later rounds spent the search's share, and it ran no trial.
  if [ $round -ge 2 ] && [ -z "$empty" ] && \
     [ $((DEADLINE - $(date +%s))) -lt $((RESERVE + ROUND_SECONDS)) ]; then
    echo "pgstrap_run: $((DEADLINE - $(date +%s))) s are left for the search of $RESERVE s and a round of $ROUND_SECONDS s, so the rounds end after round $((round - 1))"
    stopped=1
    round=$((round - 1))
    break
  fi
  folder=$OUT/round$round
  mkdir -p "$folder"
  if [ -n "$empty" ]; then
    # The empty list is the start itself, so this round always meets the bars.
    grep -E '^(PGSTRAP_CHANGES|UNITS|DESIGN) ' "$OUT/round$((round - 1))/changes" > "$folder/changes"
  else
    case $round in
      1)
        if [ -n "$GIVEN_CHANGES" ]; then
          cp "$GIVEN_CHANGES" "$folder/changes"
        else
          step round1_fix engine "$folder" ${rules:+--rules "$rules"} ${REPLAY:+--replay "$REPLAY"}
        fi ;;
      2|3|4)
        # Every round after this one, to the seventh, and this round's own
        # timing take about a trial each
        cap=$((DEADLINE - $(date +%s) - RESERVE - (8 - round) * ROUND_SECONDS))
        cap=$((cap < 60 ? 60 : cap))
        echo "pgstrap_run: round $round selects for at most $cap s"
        step "round${round}_fix" engine "$folder" --replay "$OUT/round$((round - 1))/changes" --rules "$rules" \
          --time-limit "$cap" ;;
      *) step "round${round}_fix" engine "$folder" --replay "$OUT/round$((round - 1))/changes" \
           --rules "$rules" --withdraw-only ;;
    esac
  fi

  time_layout "round$round" "$folder" "$rules"

  if [ "$(cat "$folder/broken")" = 0 ]; then
    echo "pgstrap_run: round $round meets the timing bars"
    break
  fi
  if [ -n "$empty" ]; then
    echo "pgstrap_run: the empty change list breaks the timing bars, so the timing of the start is not repeatable" >&2
    exit 1
  fi
  BROKEN=$folder BROKEN_RULES=$rules

  # A trial of the search takes about as long as round 1 without its GDS,
  # and a bisection of round 1's list needs at most eight of them.
  if [ $round = 1 ]; then
    trial_seconds=$(awk '$1 ~ /^round1_(fix|apply|extract|timing|guard)$/ { total += $2 } END { print total + 0 }' \
      "$OUT/times.txt")
    groups=$(count_groups "$folder/changes")
    trials=0
    while [ $trials -lt 8 ] && [ $((1 << trials)) -lt $((groups + 1)) ]; do trials=$((trials + 1)); done
    RESERVE=$((trial_seconds * trials))
    ROUND_SECONDS=$trial_seconds
    echo "pgstrap_run: $trials trials of about $trial_seconds s on round 1's $groups groups, so the search keeps $RESERVE s"
  fi

  # Withdrawal goes on while it removes groups, then falls back to the start.
  if [ $round -ge 5 ] && { cmp -s "$folder/changes" "$OUT/round$((round - 1))/changes" || [ $round -ge 7 ]; }; then
    echo "pgstrap_run: round $round withdrew nothing more or was the last, so the next round is the empty list"
    empty=1
  fi
  if [ -z "$empty" ] && [ ! -x "$ENGINE" ]; then
    echo "pgstrap_run: round $round breaks the timing bars, and the next round needs the engine ($ENGINE)" >&2
    exit 1
  fi
  rules=$folder/keepout.rules
  round=$((round + 1))
done

# -----------------------------------------------------------------------------
# Search of the last broken list
# -----------------------------------------------------------------------------

# Bisects the prefixes of the last list that broke the bars, when the run
# ended on fewer groups, until the run's time budget ends.
ended=0
[ -n "$stopped" ] || ended=$(count_groups "$folder/changes")
broken_groups=0
[ -z "$BROKEN" ] || broken_groups=$(count_groups "$BROKEN/changes")
searched=
if [ "$ended" -lt "$broken_groups" ]; then
  if [ -n "$stopped" ]; then
    echo "pgstrap_run: the run ends at the start, so $(basename "$BROKEN")'s $broken_groups groups are searched for a clean prefix"
  else
    echo "pgstrap_run: round $round ends on $ended groups, so $(basename "$BROKEN")'s $broken_groups are searched for a larger clean prefix"
  fi
  SEARCH_RULES=$BROKEN_RULES
  rm -rf "$OUT/search"
  started=$SECONDS
  status=0
  subset_search --list "$BROKEN/changes" --out "$OUT/search" --trial trial_layout --max-trials 8 \
    --deadline "$DEADLINE" || status=$?
  if [ $status != 0 ]; then
    echo "pgstrap_run: the search of $BROKEN/changes failed, see $OUT/search" >&2
    exit 1
  fi
  printf '%-40s %6d s\n' search $((SECONDS - started)) | tee -a "$OUT/times.txt"
  searched=1
  sed 's/^/pgstrap_run: search: /' "$OUT/search/search.txt"
fi

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# The start's drop is read by the first engine round. A given first list
# has no report, and the empty list's round has none either.
start_drop=-
for number in $(seq 1 "$round"); do
  report=$OUT/round$number/report
  [ -e "$report" ] || continue
  start_drop=$(worst_drop "$report" 4) || { echo "pgstrap_run: no NET drop record in $report" >&2; exit 1; }
  break
done
consider start "$start_drop" 0.000

if [ -n "$stopped" ]; then
  :
elif [ -e "$folder/report" ]; then
  drop=$(worst_drop "$folder/report" 5) || { echo "pgstrap_run: no NET drop record in $folder/report" >&2; exit 1; }
  consider "round$round" "$drop" "$(kept_metal "$folder/report")"
elif [ "$ended" = 0 ]; then
  consider "round$round" "$start_drop" 0.000
else
  consider "round$round" - -
fi

if [ -n "$searched" ]; then
  while read -r kind length verdict _; do
    [ "$kind" = trial ] && [ "$verdict" = clean ] || continue
    report=$OUT/search/trial$length/report
    drop=$(worst_drop "$report" 5) || { echo "pgstrap_run: no NET drop record in $report" >&2; exit 1; }
    consider "search/trial$length" "$drop" "$(kept_metal "$report")"
  done < "$OUT/search/search.txt"
fi

# Only the start, with no folder of its own, can beat every timed layout, so
# the empty list is timed to give the result its database.
if [ "$BEST" = start ]; then
  mkdir -p "$OUT/empty"
  grep -E '^(PGSTRAP_CHANGES|UNITS|DESIGN) ' "$OUT/round1/changes" > "$OUT/empty/changes"
  time_layout empty "$OUT/empty" "$RULES"
  if [ "$(cat "$OUT/empty/broken")" != 0 ]; then
    echo "pgstrap_run: the empty change list breaks the timing bars, so the timing of the start is not repeatable" >&2
    exit 1
  fi
  BEST=empty
fi

if [ ! -s "$OUT/$BEST/6_final.gds" ]; then
  step "$(basename "$BEST")_gds" stream "$OUT/$BEST"
fi
ln -sfn "$BEST" "$OUT/result"
echo "pgstrap_run: result is $BEST, worst drop $BEST_DROP mV, metal $BEST_METAL um2"

# -----------------------------------------------------------------------------
# Probe of the open hot spots
# -----------------------------------------------------------------------------

# The engine selects again on the result with no timing clearance and no
# kept-out net. A hot spot that it still leaves open has no legal site
# within its reach, whatever the timing rules.
if [ -x "$ENGINE" ]; then
  step probe engine "$OUT/probe" --replay "$OUT/result/changes" ${RULES:+--rules "$RULES"} --without-timing
  grep '^SPOT .* open ' "$OUT/probe/report" || echo "pgstrap_run: the probe leaves no hot spot open"
else
  echo "pgstrap_run: no engine ($ENGINE), so the open hot spots were not probed" >&2
fi

echo "pgstrap_run: step times"
cat "$OUT/times.txt"
