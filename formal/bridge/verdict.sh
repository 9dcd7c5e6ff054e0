#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# verdict.sh     result line of the bridge equivalence checks
# -----------------------------------------------------------------------------
set -euo pipefail

out=$1

# Status word, seconds and failed output of one task, or MISSING
status_of() {
  local file=$out/bridge_$1/status
  if [[ -r $file ]]; then
    cut -d ' ' -f 1 "$file"
  else
    echo MISSING
  fi
}

seconds_of() {
  grep -h -o 'Elapsed clock time.*([0-9]*)' "$out/bridge_$1/logfile.txt" 2>/dev/null \
    | sed 's/.*(\([0-9]*\))/\1/' | tail -n 1
}

failure_of() {
  local where line step signal
  where=$(grep -h -o 'failed assertion .* at bridge_pair.sv:[0-9]*.* step [0-9]*' "$out/bridge_$1/logfile.txt" \
    2>/dev/null | head -n 1) || true
  if [[ -z $where ]]; then
    return
  fi
  line=$(sed 's/.*bridge_pair.sv:\([0-9]*\).*/\1/' <<< "$where")
  step=$(sed 's/.* step \([0-9]*\)$/\1/' <<< "$where")
  signal=$(sed -n "${line}p" "$out/bridge_pair.sv" | sed 's/.*assert (!\?\([a-z_]*\)\[.*/\1/')
  if [[ -r $out/bridge_$1/engine_0/trace.vcd ]]; then
    echo "$signal differs at step $step"
  fi
}

hold=$(status_of orphan_hold)
port=$(status_of orphan_hold_port)
rewrite=$(status_of orphan_rewrite)

hold_failure=$(failure_of orphan_hold)
port_failure=$(failure_of orphan_hold_port)

for task in orphan_hold orphan_hold_port orphan_rewrite; do
  printf '%-18s %-8s %5s s  %s\n' "$task" "$(status_of $task)" "$(seconds_of $task)" "$(failure_of $task)"
done

# A rewrite that is not proved means the pair itself is in doubt
if [[ $rewrite != PASS ]]; then
  echo "PROOF FAIL bridge: the equivalent rewrite of timc_bridge_clk.sv line 94 was not proved ($rewrite)"
  exit 1
fi

if [[ $hold == PASS && $port == PASS ]]; then
  echo "PROOF PASS bridge: mutant 95 proved equal on every output ($(seconds_of orphan_hold) s)," \
       "rewrite proved ($(seconds_of orphan_rewrite) s)"
  exit 0
fi

if [[ $hold == FAIL && -n $hold_failure && $port == FAIL && -n $port_failure ]]; then
  echo "PROOF FAIL bridge: mutant 95 is not equivalent ($port_failure at rated clocks," \
       "$hold_failure with every output compared), rewrite of line 94 proved in $(seconds_of orphan_rewrite) s"
  exit 1
fi

echo "PROOF FAIL bridge: mutant 95 undecided (every output $hold, reg_ack at rated clocks $port)"
exit 1
