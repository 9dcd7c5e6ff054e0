#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_views.sh     hand-off views against the routed block
# ------------------------------------------------------------------------------

set -uo pipefail

if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: check_views.sh BUILD_FOLDER" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
export TIMC_ROOT=$root
export TIMC_BUILD=$(cd "$1" && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

if ! command -v openroad >/dev/null; then
  echo "check_views: openroad is not installed" >&2
  exit 1
fi
mkdir -p "$TIMC_BUILD/logs"

# The LEF and the source lines, then each corner's pair of Liberty views in a
# session that loads only that corner, and each pair as a parent reads it. A
# part passes only on its own PASS line.
status=0
for part in lef ss ff parent_ss parent_ff; do
  log=$TIMC_BUILD/logs/check_views_$part.log
  CHECK_VIEWS_PART=$part openroad -exit -no_init -threads "${THREADS:-8}" \
    "$root/scripts/check_views.tcl" 2>&1 | tee "$log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^check_views $part: PASS$" "$log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "CHECK VIEWS FAIL"
else
  echo "CHECK VIEWS PASS"
fi
exit $status
