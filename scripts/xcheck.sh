#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh     four-state Icarus run of timc after reset
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-${XCHECK_OUT:-$root/build/xcheck}}
design=${DESIGN_JSON:-$root/design.json}
mkdir -p "$out"

# Run-time copy of the kit's sequential models under the low-Vt names
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -r "$models"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models" > "$out/cells_seq_l.v"

sources=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

cd "$root"
iverilog -g2012 -o "$out/xcheck.vvp" -s timc_xcheck_tb \
  "$out/cells_seq_l.v" sim/fakeram_256x128.sv $sources tests/xcheck/timc_xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XCHECK FAIL: the testbench does not build"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v "^VCD" | tail -20

# Pass only on the closing line
tail -n 5 "$out/run.log" | grep -q "^XCHECK PASS$"
