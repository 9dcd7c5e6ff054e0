#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bench_seeds.sh     testbench runs beyond sign-off's twelve
# ------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SEEDS_OUT:-$root/build/seeds}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

# sign-off runs twelve bench runs at most, so these run here: run rare with
# every seed from 1 to 9, among them 3 and 7, whose updates saturate a master
runs=${SEEDS_RUNS:-"rare:1 rare:2 rare:3 rare:4 rare:5 rare:6 rare:7 rare:8 rare:9"}

fail() {
  echo "SEEDS FAIL: $*"
  exit 1
}

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
test -d "$lib_dir" || fail "no Liberty folder $lib_dir"

mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/obj" "$out"/*.log
cd "$root"

# ==============================================================================
# Bench on the RTL
# ==============================================================================

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
bench=$(python3 -c '
import json
bench = json.load(open("design.json"))["bench"]
print(" ".join(["-I" + path for path in bench["inc"]] + bench["files"]))
') || fail "cannot read the bench from design.json"

python3 scripts/cell_models.py --output "$out/cells.v" \
  --liberty "$lib_dir"/asap7sc7p5t_SEQ_{L,SL,R}VT_TT_nldm_220123.lib \
  -- $rtl > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }

verilator --cc --exe --main --timing --timescale 1ns/1ps \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module timc_tb -Mdir "$out/obj" -o bench \
  "$out/cells.v" sim/fakeram_256x128.sv $rtl $bench \
  > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; fail "verilator did not translate the bench"; }
make -C "$out/obj" -f Vtimc_tb.mk -j "${SEEDS_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "the bench did not compile"; }

# ==============================================================================
# Runs
# ==============================================================================

status=0
for run in $runs; do
  test_name=${run%%:*}
  seed=${run#*:}
  log=$out/$test_name.seed$seed.log
  timeout 120 "$out/obj/bench" +verilator+seed+1 +test=$test_name +seed=$seed +period_ns=0.889 \
    > "$log" 2>&1 || true
  if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
    echo "run $test_name seed $seed: FAIL, see $log"
    grep -m 3 "check failed\|BENCH FAIL\|%Error" "$log" || tail -3 "$log"
    status=1
  else
    echo "run $test_name seed $seed: BENCH PASS"
  fi
done

if [ $status -ne 0 ]; then
  fail "a run failed"
fi
echo "SEEDS PASS: $(echo $runs | wc -w) runs"
