#!/usr/bin/env bash
# =============================================================================
# synth_check.sh — generic synthesis and cell count of a top
# =============================================================================
set -euo pipefail

TOP=${1:?usage: synth_check.sh TOP [OUTDIR]}
HERE=$(cd "$(dirname "$0")" && pwd)
OUT=${2:-$HERE/../../../build/rtl/synth_$TOP}
LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$OUT"

SOURCES=$(sed "s|^|$HERE/|" "$HERE/sources.f" | tr '\n' ' ')

# ABC runs the flow's area script, as with ABC_AREA = 1.
yosys -q -l "$OUT/yosys.log" -p "
  read_liberty -lib $LIB;
  read_slang --top $TOP $SOURCES;
  synth -top $TOP -flatten;
  dfflibmap -liberty $LIB;
  abc -liberty $LIB -D ${ABC_CLOCK_PERIOD_IN_PS:-10400} -script $FLOW_HOME/scripts/abc_area.script;
  opt_clean -purge;
  tee -o $OUT/stat_raw.txt stat -liberty $LIB;
  write_verilog -noattr $OUT/$TOP.v
"

# ABC's buffers are counted out, as signoff's placed_cells excludes them.
python3 - "$OUT" "$TOP" <<'PY'
import re, sys
out, top = sys.argv[1], sys.argv[2]
text = open(f"{out}/stat_raw.txt").read()
cells = {}
for line in text.splitlines():
    m = re.match(r"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(sg13g2\S+)\s*$", line)
    if m:
        cells[m.group(2)] = int(m.group(1))
if not cells:
    sys.exit(f"no cell lines parsed in {out}/stat_raw.txt")
total_line = re.search(r"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?cells\s*$", text, re.M)
if not total_line or int(total_line.group(1)) != sum(cells.values()):
    sys.exit(f"cell lines of {out}/stat_raw.txt do not add up to its total")
buffers = sum(v for k, v in cells.items() if k.startswith("sg13g2_buf_"))
flops = sum(v for k, v in cells.items() if k.startswith("sg13g2_dfrbp"))
total = sum(cells.values())
print(f"{top}: {total} cells, {buffers} buffers, {flops} flops, "
      f"{total - buffers} cells without buffers")
PY
