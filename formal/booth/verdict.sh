#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# verdict.sh     outcome of the booth.sby tasks
# ------------------------------------------------------------------------------
set -uo pipefail

out=$1
proved=$2
refuted=$3
failed=()

# Clock seconds of one task, from the summary that sby writes
seconds() {
  sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$1/logfile.txt" 2>/dev/null | tail -n 1
}

printf '%-14s %-9s %s\n' task outcome seconds

# Lemmas, which must pass
for task in $proved; do
  dir=$out/booth_$task
  status=$(cut -d ' ' -f 1 "$dir/status" 2>/dev/null || true)
  printf '%-14s %-9s %s\n' "$task" "${status:-MISSING}" "$(seconds "$dir")"
  if [ "$status" != PASS ]; then
    failed+=("$task ${status:-MISSING}")
  fi
done

# Counter-mutants, which must fail with a counterexample
for task in $refuted; do
  dir=$out/booth_$task
  status=$(cut -d ' ' -f 1 "$dir/status" 2>/dev/null || true)
  printf '%-14s %-9s %s\n' "$task" "${status:-MISSING}" "$(seconds "$dir")"
  if [ "$status" != FAIL ] || [ ! -s "$dir/engine_0/trace.vcd" ]; then
    failed+=("$task ${status:-MISSING} without a counterexample")
  fi
done

elapsed=$(($(date +%s) - $(cat "$out/start")))
lemmas=$(echo $proved | wc -w)
counters=$(echo $refuted | wc -w)

if [ ${#failed[@]} -eq 0 ]; then
  echo "PROOF PASS booth: mutants 6 and 25 leave timc_row.sample unchanged ($lemmas lemmas proved, $counters counter-mutant runs fail with counterexamples, $elapsed s)"
  exit 0
fi

echo "PROOF FAIL booth: $(IFS=';'; echo "${failed[*]}") ($elapsed s)"
exit 1
