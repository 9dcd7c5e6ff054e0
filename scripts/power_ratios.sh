#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# power_ratios.sh     idle and partial-load power against full load
# ------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
spef=${2:-}
out=${POWER_OUT:-$root/build/targets/power}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

max_idle_ratio=0.15
max_partial_ratio=0.85

# Full load at TT, 10% below release 1.1's 16.7916 mW on the same workload
# with propagated clocks (run propagated-1.1)
max_full_tt_mw=15.112

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

# ==============================================================================
# Inputs and tools
# ==============================================================================

test -n "$netlist" || fail "usage: power_ratios.sh NETLIST [SPEF]"
test -r "$netlist" || fail "cannot read netlist $netlist"
if [ -n "$spef" ]; then
  test -r "$spef" || fail "cannot read parasitics $spef"
  spef=$(readlink -f "$spef")
fi
netlist=$(readlink -f "$netlist")

for tool in verilator make python3 sta awk mkfifo; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
test -d "$lib_dir" || fail "no Liberty folder $lib_dir"

mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/obj" "$out"/*.vcd "$out"/*.log "$out/windows.txt"
cd "$root"

# ==============================================================================
# Cell models and bench sources
# ==============================================================================

python3 scripts/cell_models.py --output "$out/cells.v" \
  --liberty "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{L,SL,R}VT_TT_nldm_211120.lib.gz \
            "$lib_dir"/asap7sc7p5t_INVBUF_{L,SL,R}VT_TT_nldm_220122.lib.gz \
            "$lib_dir"/asap7sc7p5t_SEQ_{L,SL,R}VT_TT_nldm_220123.lib \
  -- "$netlist" || fail "no cell models"

bench_sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = [design["model"]] if str(design.get("model") or "").endswith((".sv", ".v")) else []
print(" ".join(["-I" + path for path in bench["inc"]] + files + bench["files"]))
' "${DESIGN_JSON:-design.json}") || fail "cannot read the bench from design.json"

# ==============================================================================
# Gate-level simulator
# ==============================================================================

# Tracing with gate and localize optimizations on stops Verilator 5.046 with an
# internal error on the bench's forked clock process, so both are turned off.
verilator --cc --exe --main --timing --trace-vcd --trace-underscore \
  -fno-gate -fno-localize \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module timc_power_harness --timescale 1ns/1ps \
  -Mdir "$out/obj" -o timc_power \
  tests/power/timc_power.vlt "$out/cells.v" sim/fakeram_256x128.sv "$netlist" \
  $bench_sources tests/power/timc_power_harness.sv \
  > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; fail "verilator did not translate the netlist"; }

# The bench's C++ takes half an hour to optimize and runs for a small share of
# the time, so its objects are built without optimization.
cat > "$out/obj/timc_power_opt.mk" <<'EOF'
include Vtimc_power_harness.mk
BENCH_OBJS := $(patsubst %.cpp,%.o,$(wildcard *timc_tb*.cpp *timc_model_pkg*.cpp))
$(BENCH_OBJS): OPT_FAST := -O0
$(BENCH_OBJS): OPT_SLOW := -O0
$(BENCH_OBJS): VK_PCH_I_FAST := -include Vtimc_power_harness__pch.h
$(BENCH_OBJS): VK_PCH_I_SLOW := -include Vtimc_power_harness__pch.h
EOF
make -C "$out/obj" -f timc_power_opt.mk -j "${POWER_JOBS:-4}" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "the simulator did not compile"; }
simulator=$out/obj/timc_power

# ==============================================================================
# Bench runs
# ==============================================================================

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}

bench_passed() {
  ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$1" && grep -q "^BENCH PASS$" "$1"
}

period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench_failures=""

for run in idle:idle partial:partial_load workload:full_load; do
  test_name=${run%%:*}
  window=${run#*:}

  # First pass finds the window, second dumps it
  timeout 600 "$simulator" +test=$test_name +power_from_ns=1e12 +power_dump=/dev/null \
    +period_ns=$period_ns > "$out/$test_name.window.log" 2>&1 || true
  from_ns=$(figure "$out/$test_name.window.log" ${window}_from_ns) \
    || fail "run $test_name printed no ${window}_from_ns"
  to_ns=$(figure "$out/$test_name.window.log" ${window}_to_ns) \
    || fail "run $test_name printed no ${window}_to_ns"
  if ! bench_passed "$out/$test_name.window.log"; then
    bench_failures="$bench_failures $test_name"
  fi

  # The dump is cut at the window's end and its times start from zero.
  fifo=$out/$test_name.fifo
  rm -f "$fifo"
  mkfifo "$fifo"
  awk -v to_ns="$to_ns" '
    /^\$timescale/ { timescale = 1 }
    timescale && match($0, /[0-9]+ *[munpf]?s/) {
      unit = substr($0, RSTART, RLENGTH)
      number = unit + 0
      sub(/^[0-9]+ */, "", unit)
      scale = number * (unit == "s" ? 1e9 : unit == "ms" ? 1e6 : unit == "us" ? 1e3 : unit == "ns" ? 1 : unit == "ps" ? 1e-3 : 1e-6)
      timescale = 0
    }
    /^#[0-9]/ {
      if (scale == 0) { print "no timescale in the dump" > "/dev/stderr"; exit 2 }
      now = substr($0, 2) + 0
      if (start == "") start = now
      if (now * scale > to_ns + 1e-6) {
        if (!done) printf "#%.0f\n", to_ns / scale - start
        done = 1
      }
      if (!done) printf "#%.0f\n", now - start
      next
    }
    !done { print }
    END { if (start == "") { print "no times in the dump" > "/dev/stderr"; exit 2 } }
  ' < "$fifo" > "$out/$test_name.vcd" &
  filter=$!
  timeout 900 "$simulator" +test=$test_name +power_from_ns=$from_ns +power_dump="$fifo" \
    +period_ns=$period_ns > "$out/$test_name.dump.log" 2>&1 || true
  # A simulator that stops before its dump leaves the filter waiting on the FIFO.
  if kill -0 $filter 2> /dev/null; then
    timeout 10 bash -c ': > "$1"' _ "$fifo" || true
  fi
  wait $filter || fail "the dump of run $test_name could not be cut"
  rm -f "$fifo"

  test "$(figure "$out/$test_name.dump.log" ${window}_to_ns)" = "$to_ns" \
    || fail "run $test_name moved its window between the two passes"
  echo "$test_name $window $from_ns $to_ns" >> "$out/windows.txt"
done

# ==============================================================================
# Power at each corner
# ==============================================================================

for corner in TT SS; do
  pids=""
  for test_name in idle partial workload; do
    TIMC_ROOT=$root FLOW_HOME=$flow_home POWER_NETLIST=$netlist POWER_SPEF=$spef \
      POWER_CORNER=$corner POWER_VCD=$out/$test_name.vcd \
      POWER_SCOPE=timc_power_harness/bench/dut \
      timeout 1200 sta -no_init -no_splash -threads 1 -exit scripts/power_report.tcl \
      > "$out/power_${corner}_$test_name.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid" || true
  done
done

# ==============================================================================
# Ratios
# ==============================================================================

echo "Standard-cell power, SRAMs excluded, from bench activity on $(basename "$netlist")"
if [ -z "$spef" ]; then
  echo "note: without parasitics and clock tree the figures are estimates"
fi
echo "note: the SRAM Liberty is typical only, and SRAM power is left out"
echo
awk '{ printf "window %-9s %10.1f to %10.1f ns\n", $1, $3, $4 }' "$out/windows.txt"
echo

status=0
ratio_status=0
clock_modes=""
printf "%-6s %12s %12s %12s %10s %10s\n" corner idle_mw partial_mw full_mw idle/full partial/full
for corner in TT SS; do
  for test_name in idle partial workload; do
    log=$out/power_${corner}_$test_name.log
    value=$(awk '$1 == "POWER" { print $11 }' "$log")
    if [ -z "$value" ]; then
      grep -i "error" "$log" | head -5
      fail "no power figure for $test_name at $corner (see $log)"
    fi
    eval "mw_$test_name=$value"
    clocks=$(awk '$1 == "POWER" { print $13 }' "$log")
    test -n "$clocks" || fail "no clock mode for $test_name at $corner (see $log)"
    clock_modes="$clock_modes $clocks"
  done
  awk -v corner=$corner -v idle=$mw_idle -v partial=$mw_partial -v full=$mw_workload \
      -v max_idle=$max_idle_ratio -v max_partial=$max_partial_ratio '
    BEGIN {
      if (full <= 0) { print "full-load power is not positive"; exit 1 }
      idle_ratio = idle / full
      partial_ratio = partial / full
      printf "%-6s %12.4f %12.4f %12.4f %10.3f %10.3f\n", corner, idle, partial, full, idle_ratio, partial_ratio
      if (idle_ratio > max_idle || partial_ratio > max_partial) exit 1
    }' || ratio_status=1
  if [ $corner = TT ]; then
    full_tt=$mw_workload
  fi
done
echo

# A miss of the full-load target may stand open only under its own row in
# signoff/pending, with its figure and cause.
open_items=""
if ! awk -v full=$full_tt -v max=$max_full_tt_mw 'BEGIN { exit !(full <= max) }'; then
  if grep -qE '^power_full_load[[:space:]]' "$root/signoff/pending" 2> /dev/null; then
    echo "POWER OPEN: full-load power at TT is $full_tt mW, above $max_full_tt_mw mW, listed in signoff/pending as power_full_load"
    open_items="power_full_load"
  else
    echo "POWER FAIL: full-load power at TT is $full_tt mW, above $max_full_tt_mw mW"
    status=1
  fi
fi

# Every run must judge the clocks alike
clock_mode=$(echo $clock_modes | tr ' ' '\n' | sort -u)
if [ "$(echo "$clock_mode" | wc -l)" -ne 1 ]; then
  fail "the runs propagated different clocks:$clock_modes"
fi
echo "clocks propagated: $clock_mode"
echo

if [ $ratio_status -ne 0 ]; then
  echo "POWER FAIL: a ratio is over its limit (idle/full $max_idle_ratio, partial/full $max_partial_ratio)"
  status=1
fi
if [ -n "$bench_failures" ]; then
  echo "POWER FAIL: the bench failed in run(s)$bench_failures on this netlist, see $out/*.window.log"
  status=1
fi
if [ $status -ne 0 ]; then
  exit 1
fi
if [ -n "$open_items" ]; then
  echo "POWER OPEN: every other item passed; open: $open_items"
  exit 0
fi
echo "POWER PASS"
