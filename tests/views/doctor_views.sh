#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# doctor_views.sh     views check on doctored copies of the views
# ------------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 1 ] || [ ! -d "$1/views" ]; then
  echo "usage: doctor_views.sh BUILD_FOLDER (with its views built)" >&2
  exit 1
fi
build=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)

# ==============================================================================
# Copies
# ==============================================================================

# Each copy links the final database, the parasitics and the large views,
# and holds its own copy of the views that it doctors.
make_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy/views"
  ln -s "$build/6_final.odb" "$copy/6_final.odb"
  ln -s "$build/6_final.spef" "$copy/6_final.spef"
  for view in "$build"/views/*; do
    case $view in
      *.gds | *.spef | *.v) ln -s "$view" "$copy/views/" ;;
      *) cp "$view" "$copy/views/" ;;
    esac
  done
}

# A doctor that changes nothing proves nothing, so each edit is counted.
edit() {
  local file=$1 script=$2
  awk "$script" "$file" > "$file.edit"
  if cmp -s "$file" "$file.edit"; then
    echo "doctor_views: no change made to $file" >&2
    exit 1
  fi
  mv "$file.edit" "$file"
}

# ==============================================================================
# Doctored views
# ==============================================================================

# First copy: the setup of adc_data[5] (rising input) 10 ps later in the SS
# view, and reg_ack 0.192 um (four tracks) east in the LEF
arc_and_pin=$build/views_doctored_arc_pin
make_copy "$arc_and_pin"

edit "$arc_and_pin/views/timc_ss.lib" '
  /pin\("/ { in_pin = ($0 ~ /pin\("adc_data\[5\]"\)/) }
  in_pin && /timing_type : setup_rising/ { in_setup = 1 }
  in_setup && /rise_constraint/ { in_rise = 1 }
  in_rise && /values\(/ && !done {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 10
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
    done = 1
  }
  { print }'

edit "$arc_and_pin/views/timc.lef" '
  /^  PIN / { in_pin = ($2 == "reg_ack") }
  in_pin && /^ *RECT / && !done {
    sub(/RECT .*/, sprintf("RECT  %.3f %s %.3f %s ;", $2 + 0.192, $3, $4 + 0.192, $5))
    done = 1
  }
  { print }'

# Second copy: the FF view cut short, no M5 obstruction in the LEF, and no
# source line in the functional constraints
sections=$build/views_doctored_sections
make_copy "$sections"

lines=$(wc -l < "$sections/views/timc_ff.lib")
head -n $((lines - 40)) "$sections/views/timc_ff.lib" > "$sections/views/timc_ff.lib.edit"
mv "$sections/views/timc_ff.lib.edit" "$sections/views/timc_ff.lib"

edit "$sections/views/timc.lef" '
  /^  OBS/ { in_obs = 1 }
  in_obs && /LAYER/ { skip = ($2 == "M5") }
  !skip { print }'

edit "$sections/views/timc_func.sdc" '!/made from/ { print }'

# Third copy: the early clock-to-output of ddc_data[39] (rising output) 10 ps
# earlier in the FF early view, and the hold of adc_data[5] (rising input)
# 10 ps later in the SS early view
early=$build/views_doctored_early
make_copy "$early"

edit "$early/views/timc_ff_early.lib" '
  /pin\("/ { in_pin = ($0 ~ /pin\("ddc_data\[39\]"\)/) }
  in_pin && /cell_rise/ { in_rise = 1 }
  in_rise && /values\(/ && !done {
    match($0, /"[^"]+"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), value, ",")
    list = ""
    for (i = 1; i <= count; i++) {
      list = list (i > 1 ? "," : "") sprintf("%.5f", value[i] - 10)
    }
    $0 = substr($0, 1, RSTART) list substr($0, RSTART + RLENGTH - 1)
    done = 1
  }
  { print }'

edit "$early/views/timc_ss_early.lib" '
  /pin\("/ { in_pin = ($0 ~ /pin\("adc_data\[5\]"\)/) }
  in_pin && /timing_type : hold_rising/ { in_hold = 1 }
  in_hold && /rise_constraint/ { in_rise = 1 }
  in_rise && /values\(/ && !done {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 10
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
    done = 1
  }
  { print }'

# ==============================================================================
# Check
# ==============================================================================

# Each copy must fail, and for the doctored items, not for anything else. The
# parent parts time the doctored views as they are, so they add no miss
# unless a view cannot be read.
status=0
expect() {
  local copy=$1
  shift
  if "$root/scripts/check_views.sh" "$copy" > "$copy/check_views.log" 2>&1; then
    echo "doctor_views: the check passed on $(basename "$copy")"
    status=1
    return
  fi
  local misses
  misses=$(grep -c "^MISS" "$copy/check_views.log" || true)
  echo "doctor_views: the check failed on $(basename "$copy") with $misses misses:"
  grep "^MISS" "$copy/check_views.log" | sed 's/^/  /'
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$copy/check_views.log"; then
      echo "doctor_views: no miss matching '$pattern'"
      status=1
    fi
  done
  if [ "$misses" -ne $# ]; then
    echo "doctor_views: expected $# misses"
    status=1
  fi
}

expect "$arc_and_pin" \
  "^MISS adc_data\[5\] setup_rising rise: view" \
  "^MISS adc_data\[5\]: the setup_rising arc from 'clk' differs between the views" \
  "^MISS pin reg_ack: LEF shapes"

# The cut view stops the FF part and the FF parent part alike.
expect "$sections" \
  "^MISS the check could not run: .*timc_ff.lib ends inside" \
  "^MISS the check could not run: .*timc_ff.lib ends inside" \
  "^MISS M5 is not blocked over the whole outline" \
  "^MISS timc_func.sdc names no build folder and commit"

expect "$early" \
  "^MISS ddc_data\[39\] rise from clk early: view" \
  "^MISS adc_data\[5\]: the hold_rising arc from 'clk' differs between the views"

if [ $status -ne 0 ]; then
  echo "DOCTORED VIEWS: the check did not fail as expected"
else
  echo "DOCTORED VIEWS: the check failed on every doctored copy, for the doctored items"
fi
exit $status
