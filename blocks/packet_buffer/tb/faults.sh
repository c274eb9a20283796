#!/usr/bin/env bash
# =============================================================================
# faults.sh — planted RTL faults that the testbench must catch
# =============================================================================
set -euo pipefail

# Each fault is built into a copy of the RTL under build/bench/faults and
# every run of the bench is repeated on it. The script fails if any fault
# passes every run. With "inside" it stops once the runs that reach inside
# the design (the phase check and the skewed port reset) have passed on the
# RTL as it stands. Run from the project's root:
#   blocks/packet_buffer/tb/faults.sh [small|full] [inside]

SIZE=${1:-small}
ONLY_INSIDE=0
[ "${2:-}" = inside ] && ONLY_INSIDE=1
ROOT=$(pwd)
RTL=$ROOT/blocks/packet_buffer/rtl
CONFIG=signoff/packet_buffer.toml
[ "$SIZE" = small ] && CONFIG=signoff/packet_buffer_small.toml
mkdir -p "build/bench/faults/$SIZE"
OUT=$(realpath "build/bench/faults/$SIZE")

RUNS=("+test=smoke" "+test=stalls" "+test=reset_port" "+test=reset_core"
      "+test=reset_port +mode=half" "+test=reset_core +mode=half"
      "+test=workload_full" "+test=workload_half +mode=half"
      "+test=reset_quantum +mode=half" "+test=drop_next" "+test=reset_after_eop"
      "+test=reset_port +mode=half +phase_check" "+test=reset_core +mode=half +phase_check"
      "+test=workload_half +mode=half +phase_check" "+test=reset_quantum +mode=half +phase_check"
      "+test=reset_skew" "+test=reset_skew +mode=half")

# -----------------------------------------------------------------------------
# Reference build
# -----------------------------------------------------------------------------
# signoff's own bench build gives the macro and cell models and the command
# line, which is then pointed at each faulty copy.
signoff run "$CONFIG" --only design,bench --out "$OUT/signoff" -j 3 > "$OUT/signoff.log" 2>&1 || {
  tail -5 "$OUT/signoff.log"
  echo "faults.sh: the bench does not pass on the RTL as it stands" >&2
  exit 1
}
BUILD_CMD=$(tail -1 "$OUT/signoff/bench/build.log.cmd")
PERIOD=$(grep -o '+period_ns=[0-9.]*' "$OUT/signoff/bench/run.test=smoke.log.cmd")

# Every copy is built with the phase check bound into the design and with the
# skewed port reset run compiled in.
BENCH=$ROOT/blocks/packet_buffer/tb/packet_buffer_tb.sv
CHECK=$ROOT/blocks/packet_buffer/tb/pb_phase_check.sv
TOP_OPTION="--top-module packet_buffer_tb"
[ "${BUILD_CMD/$BENCH /}" != "$BUILD_CMD" ] || { echo "faults.sh: signoff's build line does not name $BENCH" >&2; exit 1; }
[ "${BUILD_CMD/$TOP_OPTION /}" != "$BUILD_CMD" ] || { echo "faults.sh: signoff's build line has no $TOP_OPTION" >&2; exit 1; }
BUILD_CMD=${BUILD_CMD/$BENCH /$BENCH $CHECK }
BUILD_CMD=${BUILD_CMD/$TOP_OPTION /$TOP_OPTION -DPORT_RESET_SKEW }

# Builds the bench against the RTL copy in $1/rtl
build_copy() {
  local copy=$1 cmd
  cmd=${BUILD_CMD//$OUT\/signoff\/bench\/obj/$copy/obj}
  cmd=${cmd//$RTL\//$copy/rtl/}
  (eval "$cmd") > "$copy/build.log" 2>&1 || return 1
  make -s -C "$copy/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$copy/compile.log" 2>&1
}

# Runs $2 on the bench of copy $1 and tells whether it passed
run_copy() {
  local copy=$1 run=$2 log
  # shellcheck disable=SC2086
  log=$(timeout 60 "$copy/obj/bench" $run "$PERIOD" 2>&1 || true)
  echo "$log" > "$copy/run.${run//[ +=]/_}.log"
  echo "$log" | grep -q '^BENCH PASS$' && ! echo "$log" | grep -q 'BENCH FAIL'
}

# -----------------------------------------------------------------------------
# Runs inside the design, on the RTL as it stands
# -----------------------------------------------------------------------------
# signoff's bench takes neither pb_phase_check.sv nor the skewed port reset,
# which reach inside the design, so their runs are shown to pass here before
# any fault is planted.
reference=$OUT/reference
rm -rf "$reference"; mkdir -p "$reference/rtl"
cp "$RTL"/*.sv "$reference/rtl/"
build_copy "$reference" || { echo "faults.sh: the bench with the phase check does not build" >&2; exit 1; }
for run in "${RUNS[@]}"; do
  [[ $run == *+phase_check* || $run == *reset_skew* ]] || continue
  run_copy "$reference" "$run" || {
    echo "faults.sh: $run fails on the RTL as it stands, see $reference" >&2
    exit 1
  }
  echo "faults.sh: $run passes"
done
if [ $ONLY_INSIDE -eq 1 ]; then
  echo "faults.sh: the runs inside the design pass on the $SIZE top"
  exit 0
fi

# -----------------------------------------------------------------------------
# Faults: name, file, original text, planted text
# -----------------------------------------------------------------------------
FAULTS=(
  "order ~~ pb_scheduler.sv ~~ (QI'(q) > current) ~~ (QI'(q) >= current)"
  "deficit ~~ pb_scheduler.sv ~~ deficit_next  = '0; ~~ deficit_next  = current_deficit;"
  "quantum_reset ~~ pb_scheduler.sv ~~ QUANTUM_W'(QUANTUM_RESET); ~~ QUANTUM_W'(QUANTUM_RESET - 1);"
  "phase ~~ pb_scheduler.sv ~~ || (half_request && !divided_level); ~~ || (half_request && divided_level);"
  "data ~~ pb_egress.sv ~~ assign fifo_data  = data_read; ~~ assign fifo_data  = data_read ^ 32'(fifo_eop && fifo_queue == '0);"
  "eop ~~ pb_egress.sv ~~ words_left == LEN_W'(1), discard ~~ words_left == LEN_W'(1) || words_left == LEN_W'(37), discard"
  "room ~~ pb_egress.sv ~~ assign room = command_count != 2'd2; ~~ assign room = command_count == 2'd0;"
  "chosen_in_reset ~~ pb_egress.sv ~~ command_count != '0 && !port_in_reset; ~~ command_count != '0;"
  "discarded ~~ pb_egress.sv ~~ discarded_packets <= discarded_packets + 1'b1; ~~ discarded_packets <= discarded_packets;"
  "stray ~~ pb_ingress.sv ~~ if (word_stray) stray_words ~~ if (word_stray && !fifo_eop) stray_words"
  "invalid_queue ~~ pb_ingress.sv ~~ 32'(fifo_queue) < NUM_QUEUES; ~~ 32'(fifo_queue) <= NUM_QUEUES;"
  "ready_in_reset ~~ packet_buffer.sv ~~ assign in_ready = ingress_room && pins_live_n; ~~ assign in_ready = ingress_room;"
  "held_word ~~ pb_async_fifo.sv ~~ = storage[rd_bin[DEPTH_LOG2-1:0]]; ~~ = storage[rd_bin[DEPTH_LOG2-1:0]] ^ WIDTH'(!rd_ready && rd_bin[0]);"
  "reset_release ~~ pb_reset_sync.sv ~~ assign sync_rst_n = stages[1]; ~~ assign sync_rst_n = stages[0];"
  "read_across_reset ~~ pb_config.sv ~~ if (port_in_reset) read_waiting <= 1'b0; ~~ if (1'b0) read_waiting <= 1'b0;"
  "register_decode ~~ pb_config.sv ~~ assign register       = request_address[3:0]; ~~ assign register       = {1'b0, request_address[2:0]};"
  "cfg_ready ~~ packet_buffer.sv ~~ assign cfg_ready  = cfg_request_ready && !cfg_read_waiting && pins_live_n; ~~ assign cfg_ready  = cfg_request_ready && pins_live_n;"
  "dequeue_phase ~~ pb_queue_manager.sv ~~ dequeue_request && phase && !dequeue_pending ~~ dequeue_request && !dequeue_pending"
  "answer_phase ~~ pb_config.sv ~~ else if (scheduler_read_done && phase && scheduler_read_request) ~~ else if (scheduler_read_done && scheduler_read_request)"
  "port_clear_raw ~~ packet_buffer.sv ~~ .d(port_rst_n), .q(port_clear_n)); ~~ .d(rst_port_n), .q(port_clear_n));"
  "answer_early ~~ pb_config.sv ~~ (!(queue_field || scheduler_field) || answered); ~~ (!(queue_field || scheduler_field) || answered || scheduler_read_done && scheduler_read_request);"
)

# -----------------------------------------------------------------------------
# Build and run each fault
# -----------------------------------------------------------------------------
missed=0
printf '%-20s %-18s %s\n' "Fault" "File" "Runs that fail"
for entry in "${FAULTS[@]}"; do
  name=${entry%% ~~ *};     rest=${entry#* ~~ }
  file=${rest%% ~~ *};      rest=${rest#* ~~ }
  original=${rest%% ~~ *};  planted=${rest#* ~~ }
  copy=$OUT/faults/$name
  rm -rf "$copy"; mkdir -p "$copy/rtl"
  cp "$RTL"/*.sv "$copy/rtl/"
  python3 - "$copy/rtl/$file" "$original" "$planted" <<'PY'
import sys
path, original, planted = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"faults.sh: {original!r} is not found once in {path}")
open(path, "w").write(text.replace(original, planted))
PY

  build_copy "$copy" || { echo "faults.sh: $name does not build" >&2; exit 1; }

  failed=()
  for run in "${RUNS[@]}"; do
    run_copy "$copy" "$run" || failed+=("${run//+/}")
  done
  printf '%-20s %-18s %s\n' "$name" "$file" "${#failed[@]} of ${#RUNS[@]}: ${failed[*]:-none}"
  [ ${#failed[@]} -eq 0 ] && missed=$((missed + 1))
done

if [ $missed -ne 0 ]; then
  echo "faults.sh: $missed planted faults passed every run" >&2
  exit 1
fi
echo "faults.sh: every planted fault is caught"
