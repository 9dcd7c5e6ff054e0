#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# vt_mix.sh     SLVT share of the standard cells
# ------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-}
out=${VT_OUT:-$root/build/targets/vt}

if [ -z "$input" ]; then
  echo "VT FAIL: usage: vt_mix.sh NETLIST|ODB"
  exit 1
fi
if [ ! -r "$input" ]; then
  echo "VT FAIL: cannot read $input"
  exit 1
fi
if ! command -v openroad > /dev/null; then
  echo "VT FAIL: openroad is not installed"
  exit 1
fi

mkdir -p "$out"
log=$out/$(basename "$input").log

# Pass only on the closing line, so that a crash or an error fails.
status=0
VT_INPUT=$(readlink -f "$input") FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  timeout 1200 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/vt_mix.tcl" \
  > "$log" 2>&1 || status=$?
sed -n '/^Threshold-voltage mix/,$p' "$log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "VT PASS" ]; then
  grep "^\[ERROR\|^Error" "$log" || true
  echo "VT FAIL: see $log"
  exit 1
fi
