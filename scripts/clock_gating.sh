#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# clock_gating.sh     clock-gating share of the flops in a netlist
# ------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=${GATING_OUT:-$root/build/targets/gating}

if [ -z "$netlist" ]; then
  echo "GATING FAIL: usage: clock_gating.sh NETLIST"
  exit 1
fi
if [ ! -r "$netlist" ]; then
  echo "GATING FAIL: cannot read $netlist"
  exit 1
fi
if ! command -v sta > /dev/null; then
  echo "GATING FAIL: sta is not installed"
  exit 1
fi

mkdir -p "$out"
log=$out/$(basename "$netlist").log

# Pass only on the closing line, so that a crash or an error fails.
status=0
GATING_NETLIST=$(readlink -f "$netlist") FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  timeout 1200 sta -no_init -no_splash -threads 1 -exit "$root/scripts/clock_gating.tcl" \
  > "$log" 2>&1 || status=$?
grep -v "^Warning" "$log" | sed -n '/^Flops clocked/,$p'
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "GATING PASS" ]; then
  grep "^Error" "$log" || true
  echo "GATING FAIL: see $log"
  exit 1
fi
