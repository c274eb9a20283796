#!/usr/bin/env bash
# =============================================================================
# lint.sh — Verilator lint of both tops
# =============================================================================
set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
SOURCES=$(sed "s|^|$HERE/|" "$HERE/sources.f")

status=0
for top in packet_parser packet_parser_small; do
  if verilator --lint-only -Wall --top-module "$top" "$HERE/lint.vlt" $SOURCES; then
    echo "$top: lint clean"
  else
    echo "$top: lint FAILED"
    status=1
  fi
done
exit $status
