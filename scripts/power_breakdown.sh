#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# power_breakdown.sh     standard-cell power by unit and by group
# ------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${BREAKDOWN_JOBS:-4}

usage="usage: power_breakdown.sh --netlist NETLIST [--spef SPEF] --activity DIR --out DIR
       power_breakdown.sh --db DB.odb [--activity DIR] --out DIR"

fail() {
  echo "BREAKDOWN FAIL: $*"
  exit 1
}

step_start=$(date +%s)
step_done() {
  local now
  now=$(date +%s)
  printf "step %-12s %6d s\n" "$1" $((now - step_start))
  step_start=$now
}

# ==============================================================================
# Inputs and tools
# ==============================================================================

netlist=""
spef=""
db=""
activity=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)  netlist=${2:-};  shift 2 ;;
    --spef)     spef=${2:-};     shift 2 ;;
    --db)       db=${2:-};       shift 2 ;;
    --activity) activity=${2:-}; shift 2 ;;
    --out)      out=${2:-};      shift 2 ;;
    *)          fail "$usage" ;;
  esac
done

test -n "$out" || fail "$usage"
if [ -n "$db" ]; then
  test -z "$netlist$spef" || fail "give either --db or --netlist, not both"
  test -r "$db" || fail "cannot read database $db"
  db=$(readlink -f "$db")
else
  test -n "$netlist" || fail "$usage"
  test -n "$activity" || fail "a netlist needs --activity, the folder of its dumps"
  test -r "$netlist" || fail "cannot read netlist $netlist"
  netlist=$(readlink -f "$netlist")
  if [ -n "$spef" ]; then
    test -r "$spef" || fail "cannot read parasitics $spef"
    spef=$(readlink -f "$spef")
  fi
fi

if [ -n "$activity" ]; then
  test -d "$activity" || fail "no activity folder $activity"
  activity=$(readlink -f "$activity")
fi

for tool in sta openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

mkdir -p "$out"
out=$(readlink -f "$out")
rm -f "$out"/power_*.txt "$out"/power_*.log "$out/cells.txt" "$out/breakdown.txt"
cd "$root"

# ==============================================================================
# Netlist of the database
# ==============================================================================

if [ -n "$db" ]; then
  netlist=$out/netlist.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $db
write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
EOF
  openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -5 "$out/write_netlist.log"; fail "openroad did not write the netlist of $db"; }
  test -s "$netlist" || fail "no netlist written from $db"
  step_done netlist
fi

# ==============================================================================
# Activity
# ==============================================================================

# The bench is simulated on the database's own netlist. power_ratios.sh also
# prints ratios without wire load, which this script does not use.
if [ -n "$db" ] && [ -z "$activity" ]; then
  activity=$out/activity
  POWER_OUT=$activity scripts/power_ratios.sh "$netlist" > "$out/simulation.log" 2>&1 || true
  if grep -q "the bench failed\|did not translate\|did not compile\|could not be cut\|moved its window\|printed no" \
       "$out/simulation.log"; then
    grep "POWER FAIL" "$out/simulation.log" | head -3
    fail "the bench did not give clean dumps on $(basename "$netlist"), see $out/simulation.log"
  fi
  step_done simulation
fi

activity=$(readlink -f "$activity")
test -r "$activity/windows.txt" || fail "no windows.txt in $activity"

# A dump cut short past its header still annotates every pin, so each dump
# must reach the end of its window.
for test_name in idle partial workload; do
  vcd=$activity/$test_name.vcd
  test -s "$vcd" || fail "no activity dump $vcd"
  span=$(awk -v name="$test_name" '$1 == name { print $4 - $3 }' "$activity/windows.txt")
  test -n "$span" || fail "no window of $test_name in $activity/windows.txt"
  scale=$(head -c 4096 "$vcd" | awk '
    /\$timescale/ && match($0, /[0-9]+ *[munpf]?s/) {
      unit = substr($0, RSTART, RLENGTH)
      number = unit + 0
      sub(/^[0-9]+ */, "", unit)
      print number * (unit == "s" ? 1e9 : unit == "ms" ? 1e6 : unit == "us" ? 1e3 : unit == "ns" ? 1 : unit == "ps" ? 1e-3 : 1e-6)
      exit
    }')
  test -n "$scale" || fail "no timescale in $vcd"
  last=$(tail -c 65536 "$vcd" | grep -a '^#[0-9]' | tail -1 | tr -d '#')
  awk -v last="${last:-0}" -v scale="$scale" -v span="$span" 'BEGIN { exit !(last * scale >= span - 0.5) }' \
    || fail "$(basename "$vcd") ends at $(awk -v last="${last:-0}" -v scale="$scale" 'BEGIN { printf "%.1f", last * scale }') ns, before the end of its $span ns window"
done

# ==============================================================================
# Power of each corner and load
# ==============================================================================

run_power() {
  local corner=$1 test_name=$2 cells=$3
  local log=$out/power_${corner}_$test_name.log
  local common=(TIMC_ROOT="$root" FLOW_HOME="$flow_home" POWER_CORNER="$corner"
                POWER_VCD="$activity/$test_name.vcd" POWER_SCOPE=timc_power_harness/bench/dut
                BREAKDOWN_POWER="$out/power_${corner}_$test_name.txt" BREAKDOWN_CELLS="$cells")
  if [ -n "$db" ]; then
    env "${common[@]}" POWER_DB="$db" \
      timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > "$log" 2>&1
  else
    env "${common[@]}" POWER_NETLIST="$netlist" POWER_SPEF="$spef" \
      timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > "$log" 2>&1
  fi
}

runs=()
for corner in TT SS; do
  for test_name in workload partial idle; do
    runs+=("$corner $test_name")
  done
done

pids=()
cells=$out/cells.txt
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_power $run "$cells" &
  pids+=($!)
  cells=""
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

status=0
for run in "${runs[@]}"; do
  set -- $run
  log=$out/power_$1_$2.log
  if ! grep -q "^BREAKDOWN corner" "$log"; then
    grep -m 3 "BREAKDOWN FAIL\|^Error" "$log" || tail -3 "$log"
    status=1
  fi
done
test $status -eq 0 || fail "power was not found for every corner and load, see $out/power_*.log"

# Every run must have judged the clocks alike
clocks=$(for run in "${runs[@]}"; do
  set -- $run
  grep -m 1 "^clocks propagated:" "$out/power_$1_$2.log" || echo "clocks propagated: unknown"
done | sort -u)
test "$(echo "$clocks" | wc -l)" -eq 1 || fail "the runs propagated different clocks: $(echo $clocks)"
test "$clocks" != "clocks propagated: unknown" || fail "a run did not say which clocks it propagated"
echo "$clocks"
step_done power

# ==============================================================================
# Breakdown
# ==============================================================================

label=$(basename "${db:-$netlist}")
python3 scripts/power_breakdown.py --cells "$out/cells.txt" --power "$out" --label "$label" \
  --report "$out/breakdown.txt" || exit 1
step_done breakdown

echo "report in $out/breakdown.txt"
echo "BREAKDOWN PASS"
