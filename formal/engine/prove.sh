#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove.sh     engine mutant proofs and their counter-proofs
# -----------------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1
mutants=${2:-$here/mutants.txt}
cpus=${3:-8-10}

fail() {
  echo "PROOF FAIL engine: $*"
  exit 1
}

for tool in python3 yosys yosys-abc sby taskset timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rm -rf "$out"
mkdir -p "$out/src" "$out/scan"
cd "$root"

# Copies and mutants
python3 "$here/plant.py" "$mutants" rtl "$out/src" > "$out/plant.log" 2>&1 \
  || fail "$(tail -n 1 "$out/plant.log")"
cp "$here/icg_model.sv" "$out/src/"
cp "$here/engine.sby" "$out/"
cd "$out"

# Proofs, one task at a time, because sby counts a task's time-out from the
# start of the whole run
export TMPDIR=/tmp
summary=""
for task in restart restart_counter pass_end pass_end_counter; do
  timeout 600 taskset -c "$cpus" sby -f -j 3 engine.sby "$task" > "sby_$task.log" 2>&1
  verdict=MISSING
  seconds=""
  [ -r "engine_$task/status" ] && read -r verdict _ seconds < "engine_$task/status"
  declare "verdict_$task=$verdict"
  summary+="$task $verdict (${seconds:-?} s), "
done

# A counter-proof counts only with a counterexample
for task in restart_counter pass_end_counter; do
  if ! ls engine_$task/engine_*/trace.vcd > /dev/null 2>&1; then
    declare "verdict_$task=NOTRACE"
    summary+="$task gave no counterexample, "
  fi
done

# Scan shift witness
cp src/read.ys src/timc_engine.sv src/timc_clock_gate.sv src/icg_model.sv "$here/scan.ys" scan/
cp src/pass_end.sv scan/timc_engine_mutant.sv
(cd scan && timeout 300 taskset -c "${cpus%%[-,]*}" yosys -l scan.log scan.ys > /dev/null 2>&1)
step=$(grep -B1 '^Failed assertion' scan/scan.log | sed -n 's/^Simulating cycle \([0-9]*\)\./\1/p')
if [ -n "$step" ]; then
  summary+="pass_end differs in scan shift at clock $((step / 2))"
else
  summary+="pass_end shows no difference in scan shift"
fi

if [ "$verdict_restart" = PASS ] && [ "$verdict_pass_end" = PASS ] \
   && [ "$verdict_restart_counter" = FAIL ] && [ "$verdict_pass_end_counter" = FAIL ] \
   && [ -n "$step" ]; then
  echo "PROOF PASS engine: $summary"
else
  fail "$summary"
fi
