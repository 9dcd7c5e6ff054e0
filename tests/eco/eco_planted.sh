#!/bin/bash
# ------------------------------------------------------------------------------
# eco_planted.sh     ECO stage on a routed block with planted faults
# ------------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: eco_planted.sh ROUTED.odb BUILD_FOLDER" >&2
  exit 2
fi
source_db=$1
folder=$2
threads=${TIMC_THREADS:?}

if [ ! -f "$source_db" ]; then
  echo "ECO PLANTED FAIL: no database $source_db" >&2
  exit 1
fi

mkdir -p "$folder/logs"
export TIMC_BUILD=$(realpath "$folder")
logs=$TIMC_BUILD/logs
cp "$source_db" "$TIMC_BUILD/5_2_source.odb"
rm -f "$TIMC_BUILD/5_2_detail_route.odb" "$TIMC_BUILD/5_3_eco.odb"

# Planted faults, then the stage as make runs it
openroad -exit -no_init -threads "$threads" tests/eco/plant.tcl 2>&1 | tee "$logs/5_2_plant.log"
start=$(date +%s)
openroad -exit -no_init -threads "$threads" flow/eco.tcl 2>&1 | tee "$logs/5_3_eco.log"
seconds=$(( $(date +%s) - start ))

# ==============================================================================
# Results
# ==============================================================================

log=$logs/5_3_eco.log
report=$TIMC_BUILD/eco_planted.txt
status=0
fail() {
  echo "ECO PLANTED FAIL: $*" | tee -a "$report"
  status=1
}

# The first of each figure is read before any change, the last at the end.
figure() {
  local which=$1 pattern=$2
  local values
  values=$(sed -n "s/^$pattern \([-0-9.]*\)$/\1/p" "$log")
  [ -n "$values" ] || { echo "missing"; return; }
  if [ "$which" = first ]; then head -n 1 <<< "$values"; else tail -n 1 <<< "$values"; fi
}

: > "$report"
grep '^plant:' "$logs/5_2_plant.log" >> "$report" || fail "no planted faults in the log"
decision=$(grep '^eco: hold .* new wires:' "$log" || true)
rerouted=$(grep '^eco: [0-9]* nets routed again in' "$log" || true)
rounds=$(grep '^eco: round [0-9]*, .* new markers\|^eco: [0-9]* nets routed in' "$log" || true)
wiring=$(grep '^wiring:\|^WIRING' "$log" || true)
echo "$decision" >> "$report"
echo "$rounds" >> "$report"
echo "$wiring" >> "$report"
echo "$rerouted" >> "$report"

printf '%-24s %12s %12s\n' "figure" "input" "output" >> "$report"
for name in "worst slack max" "worst slack min" "max slew violations" "max capacitance violations"; do
  printf '%-24s %12s %12s\n' "$name" "$(figure first "$name")" "$(figure last "$name")" >> "$report"
done
echo "stage wall time $seconds s, $threads threads" >> "$report"

# The faults must have opened the rewiring path, and the stage must have
# cleared each one.
grep -q 'new wires: yes' <<< "$decision" || fail "the stage saw no fault: $decision"
[[ "$(figure first 'max slew violations')" =~ ^[1-9] ]] || fail "no slew violation planted"
hold_before=$(sed -n 's/^eco: hold \([-0-9.]*\) ps.*/\1/p' <<< "$decision")
awk -v h="${hold_before:-99}" 'BEGIN { exit !(h < 3.0) }' || fail "hold of the input is not below 3 ps"
hold_after=$(figure last "worst slack min")
awk -v h="$hold_after" 'BEGIN { exit !(h != "missing" && h >= 3.0) }' || fail "hold after the stage is $hold_after ps"
[ "$(figure last 'max slew violations')" = 0 ] || fail "slew violations remain"
[ -n "$rerouted" ] || fail "the stage did not route again"
grep -q '^WIRING PASS' <<< "$wiring" || fail "the wiring comparison did not pass"
grep -q 'nets routed in' "$log" || fail "the routing rounds did not end"
[ -f "$TIMC_BUILD/5_3_eco.odb" ] || fail "no 5_3_eco.odb"

# ==============================================================================
# Comparison on a bad input
# ==============================================================================

# One point of one net that the stage did not touch moves by one track, and
# the comparison must fail on it.
eco_dir=$TIMC_BUILD/5_3_eco
python3 - "$eco_dir/routed.def" "$eco_dir/nets.txt" "$eco_dir/moved.def" <<'PYTHON'
import re
import sys

routed, listed, moved = sys.argv[1:4]
touched = {line.strip() for line in open(listed) if line.strip()}
done = False
inside = False
name = None
with open(routed) as source, open(moved, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and not done:
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            point = re.search(r"\( (\d+) (\d+) \)", line)
            if name not in touched and "ROUTED" in line and point:
                x = int(point.group(1)) + 144
                line = line[:point.start()] + f"( {x} {point.group(2)} )" + line[point.end():]
                print(f"moved one point of {name}")
                done = True
        target.write(line)
if not done:
    sys.exit("no point to move")
PYTHON
if python3 scripts/compare_wiring.py --rerouted "$eco_dir/nets.txt" --removed "$eco_dir/removed.txt" \
     --held "$eco_dir/regular.txt" "$eco_dir/before.def" "$eco_dir/moved.def" > "$eco_dir/wiring_moved.txt"; then
  fail "the comparison passed a moved wire"
else
  echo "bad input: $(tail -n 1 "$eco_dir/wiring_moved.txt")" >> "$report"
fi
rm -f "$eco_dir/moved.def"

cat "$report"
[ $status -eq 0 ] && echo "ECO PLANTED PASS"
exit $status
