#!/bin/bash
# ------------------------------------------------------------------------------
# eco_unchanged.sh     ECO stage against a reference output, no new wires
# ------------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: eco_unchanged.sh ROUTED.odb REFERENCE_ECO.odb BUILD_FOLDER" >&2
  exit 2
fi
source_db=$1
reference_db=$2
folder=$3
threads=${TIMC_THREADS:?}

for file in "$source_db" "$reference_db"; do
  if [ ! -f "$file" ]; then
    echo "ECO UNCHANGED FAIL: no database $file" >&2
    exit 1
  fi
done

mkdir -p "$folder/logs"
export TIMC_BUILD=$(realpath "$folder")
logs=$TIMC_BUILD/logs
cp "$source_db" "$TIMC_BUILD/5_2_detail_route.odb"
rm -f "$TIMC_BUILD/5_3_eco.odb"

start=$(date +%s)
openroad -exit -no_init -threads "$threads" flow/eco.tcl 2>&1 | tee "$logs/5_3_eco.log"
seconds=$(( $(date +%s) - start ))

# Both outputs as DEF, each in a session of its own
for pair in "$reference_db:reference" "$TIMC_BUILD/5_3_eco.odb:output"; do
  openroad -exit -no_init -threads "$threads" > "$logs/def_${pair##*:}.log" 2>&1 << TCL
read_db ${pair%:*}
write_def $TIMC_BUILD/5_3_eco_${pair##*:}.def
TCL
done

status=0
python3 scripts/compare_wiring.py --same-cells "$TIMC_BUILD/5_3_eco_reference.def" \
  "$TIMC_BUILD/5_3_eco_output.def" > "$TIMC_BUILD/wiring.txt" || status=1
grep -q 'new wires: no' "$logs/5_3_eco.log" || { echo "ECO UNCHANGED FAIL: the stage changed wires"; status=1; }
grep '^eco: hold .* new wires:\|^cells:\|^wiring:\|^WIRING' "$logs/5_3_eco.log" "$TIMC_BUILD/wiring.txt" || true
echo "stage wall time $seconds s, $threads threads"
[ $status -eq 0 ] && echo "ECO UNCHANGED PASS"
exit $status
