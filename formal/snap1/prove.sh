#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove.sh     u_snap1 proof on three forms of the RTL
# -----------------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1
cpus=${2:-8-10}

fail() {
  echo "PROOF FAIL snap1: $*"
  exit 1
}

for tool in yosys yosys-abc sby patch taskset timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rm -rf "$out"
mkdir -p "$out"
cd "$root"

# Parameter of the built design
taps=$(sed -n 's/^ *parameter int TAPS *= *\([0-9]*\).*/\1/p' rtl/timc.sv | head -n 1)
[ -n "$taps" ] || fail "no TAPS default in timc.sv"

# Forms: the RTL as it stands, its bank select untied, and the counter-mutant
for form in tied untied prefer_high; do
  mkdir -p "$out/$form/rtl"
  cp rtl/*.sv "$out/$form/rtl/"
done
patch -s -p1 -d "$out/untied" < "$here/untie.patch" > "$out/untie.log" 2>&1 \
  || fail "untie.patch does not apply to rtl/"
patch -s -p1 -d "$out/prefer_high" < "$here/prefer_high.patch" > "$out/prefer_high.log" 2>&1 \
  || fail "prefer_high.patch does not apply to rtl/"

# The check names the engine's wait states by their place in the enumeration
for form in tied untied prefer_high; do
  states=$(sed -n '/typedef enum/,/} engine_state_t/p' "$out/$form/rtl/timc_engine.sv" | grep -o 'STATE_[A-Z_]*')
  wait_swap=$(grep -n -x STATE_WAIT_SWAP <<< "$states" | cut -d : -f 1)
  wait_bank=$(grep -n -x STATE_WAIT_BANK <<< "$states" | cut -d : -f 1)
  [ -n "$wait_swap" ] && [ -n "$wait_bank" ] || fail "no wait states in the engine's enumeration"

  defines=""
  [ "$form" = prefer_high ] && defines="-D COUNTER_MUTANT"
  sources=$(cd "$out/$form" && ls rtl/*.sv | sed "s|^|form/|" | tr '\n' ' ')
  echo "read_slang -G TAPS=$taps -G WAIT_SWAP=$((wait_swap - 1)) -G WAIT_BANK=$((wait_bank - 1)) $defines" \
       "--top snap1_check $sources icg_model.sv fakeram_stub.sv snap1_check.sv" > "$out/$form/read.ys"
done

cp "$here/snap1.sby" "$here/sample_clock.v" "$here/icg_model.sv" "$here/fakeram_stub.sv" "$here/snap1_check.sv" "$out/"
cd "$out"

# Tasks side by side. Each gets its own work folder with -d, and so its own
# status database, because parallel runs of one .sby file share one and lock it.
export TMPDIR=/tmp
for task in tied untied prefer_high; do
  timeout 900 taskset -c "$cpus" sby -f -d "snap1_$task" snap1.sby "$task" > "sby_$task.log" 2>&1 &
done
wait

summary=""
for task in tied untied prefer_high; do
  verdict=MISSING
  seconds=""
  [ -r "snap1_$task/status" ] && read -r verdict _ seconds < "snap1_$task/status"
  declare "verdict_$task=$verdict"
  summary+="$task $verdict (${seconds:-?} s), "
done

# The counter-mutant counts only with a trace that ends on a property
failed=$(grep -o 'failed assertion .* step [0-9]*' snap1_prefer_high/logfile.txt 2>/dev/null | head -n 1)
line=$(sed -n 's/.*snap1_check\.sv:\([0-9]*\)\..*/\1/p' <<< "$failed")
step=$(sed -n 's/.* step \([0-9]*\)$/\1/p' <<< "$failed")
if [ -r snap1_prefer_high/engine_0/trace.vcd ] && [ -n "$line" ] && [ -n "$step" ]; then
  property=$(sed -n "${line}p" snap1_check.sv | sed 's/^ *assert (\(.*\));$/\1/')
  summary+="prefer_high breaks '$property' at step $step, clk edge $(((step + 1) / 2))"
else
  verdict_prefer_high=NOTRACE
  summary+="prefer_high gave no counterexample"
fi

if [ "$verdict_tied" = PASS ] && [ "$verdict_untied" = PASS ] && [ "$verdict_prefer_high" = FAIL ]; then
  echo "PROOF PASS snap1: $summary"
else
  fail "$summary"
fi
