#!/usr/bin/env bash
# =============================================================================
# run_flow.sh
# ORFS stages of the packet buffer
# =============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 --size full|small|drop --start platform|floorplan --work DIR" \
    "[--settings 1|2] [--source DIR] [--cores N] [--to STAGE]" >&2
  exit 2
}

source_root="$(cd "$(dirname "$0")/../../.." && pwd)"
size=""
start=""
settings=1
arguments=("$@")
while [ $# -gt 0 ]; do
  case "$1" in
    --size)     size="$2"; shift 2 ;;
    --settings) settings="$2"; shift 2 ;;
    --source)   source_root="$(cd "$2" && pwd)"; shift 2 ;;
    --start)    start="$2"; shift 2 ;;
    --work|--cores|--to) shift 2 ;;
    *)          usage ;;
  esac
done
case "$size" in full|small|drop) ;; *) usage ;; esac
[ "$size" != drop ] || [ "$settings" = 2 ] || { echo "error: the drop is built with settings 2" >&2; exit 2; }

# The drop adds its own top to the same RTL
rtl=(--rtl rtl)
[ "$size" = drop ] && rtl+=(--rtl drop)

# The second release's starts take their signal pins from one pin plan, which
# the pin placer would otherwise move with each placement, so the pre-drop
# start and the drop keep equal floorplans
if [ "$size" = drop ] || { [ "$size" = full ] && [ "$settings" = 2 ]; }; then
  rtl+=(--make-var "POST_IO_PLACEMENT_TCL=$source_root/blocks/packet_buffer/drop/keep_pins.tcl")
fi

# The antenna repair after global routing stopped these two starts of the
# mended netlist (GRT-0232 on the drop's platform start after 24 diodes,
# DPL-0036 on four cells of the first release's floorplan start), so they
# repair antennas only after detailed routing, which every start does too
case "$size-$start-$settings" in
  drop-platform-2|full-floorplan-1) rtl+=(--make-var "SKIP_ANTENNA_REPAIR=1") ;;
esac

# The first release's floorplan start takes the repair rounds of the second
# release's settings after routing (scripts/rounds). Its flow repairs setup
# last at global route, with both corners in one session, and with the RTL of
# 967d14b the extracted block missed setup by 0.242 ns in mode full, on a path
# from the scheduler's current queue into its deficits that also carries five
# delay cells of the hold repair after the clock tree. The rounds time one
# corner at a time on the extracted block. The stages before them keep their
# stamps, since --rounds is not a make variable.
[ "$size-$start-$settings" = full-floorplan-1 ] && rtl+=(--rounds)

# The reduced block repairs capacitance with a margin of 50% in place of the
# 35% of config.mk. Its data SRAM's outputs leave the macro's lower edge towards
# loads beyond its right side; the resizer put a repeater of A_DOUT[4] on the
# macro, the legalizer moved it 108 um out past the halo, and signoff then
# read 66.3 fF on the pin against the macro's 64 (CI of 99a4af8).
# The margin is given here, on the flow's command line, so that the full-size
# starts keep their stages.
[ "$size" = small ] && rtl+=(--make-var "CAP_MARGIN=50")
exec "$source_root/scripts/run_flow.sh" --block blocks/packet_buffer "${rtl[@]}" "${arguments[@]}"
