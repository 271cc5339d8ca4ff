#!/usr/bin/env bash
# Targets check on damaged databases
# Usage: check_targets_selftest.sh OUT_DIR LANE_ODB TOP_ODB [TOP_FINAL_ODB]
# The top's copy need not be routed, so the check runs with CHECK_PLACED=1. With the top's final database, the clamp
# items are also checked on a copy of it mended by script (every clamp at its pin with no buffer before it), where
# they must pass, and on that copy with a buffer put before one clamp and another clamp moved away, where they must
# fail.
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
lane_odb=$2
top_odb=$3
mkdir -p "$out"

# Damage a copy of each level
for level in are_lane are_top; do
  source_odb=$([ "$level" = are_lane ] && echo "$lane_odb" || echo "$top_odb")
  echo "selftest: damaging a copy of $source_odb"
  CHECK_LEVEL=$level CHECK_ODB=$source_odb CHECK_DAMAGED=$out/damaged_$level.odb \
    openroad -threads 4 -exit -no_splash scripts/damage_targets.tcl 2>&1 | grep '^damage:' || exit 1
done

# The check must fail on each damage
echo "selftest: checking the damaged copies"
CHECK_LANE_ODB=$out/damaged_are_lane.odb CHECK_TOP_ODB=$out/damaged_are_top.odb CHECK_PLACED=1 \
  scripts/check_targets.sh "$out/check" > "$out/check.log" 2>&1
status=$?
missed=0
for item in "are_lane routing/wires" "are_lane cells/slvt " "are_lane cells/slvt_area" "are_top channels/partitions" \
  "are_top pins/sides/amax" "engine cells/slvt_engine"; do
  level=${item%% *}
  name=${item#* }
  if grep -q "^$level *$name *FAIL" "$out/check/summary.txt"; then
    echo "selftest: the check caught $item"
  else
    echo "selftest: the check missed $item"
    missed=$((missed + 1))
  fi
done
grep ' FAIL ' "$out/check/summary.txt"

# The clamp items on a mended copy of the top's final database and on that copy damaged
final_odb=${4:-}
if [ -n "$final_odb" ]; then
  echo "selftest: damaging a copy of $final_odb"
  CHECK_LEVEL=are_top_clamps CHECK_ODB=$final_odb CHECK_MENDED=$out/mended_are_top_clamps.odb \
    CHECK_DAMAGED=$out/damaged_are_top_clamps.odb \
    openroad -threads 4 -exit -no_splash scripts/damage_targets.tcl 2>&1 | grep '^damage:' || exit 1
  for copy in mended damaged; do
    odb=$out/${copy}_are_top_clamps.odb
    CHECK_LEVEL=are_top CHECK_ODB=$odb CHECK_SETTINGS="flow/top/settings.tcl flow/top/floorplan.tcl" CHECK_ROUTED=0 \
      openroad -threads 4 -exit -no_splash scripts/check_floorplan.tcl > "$out/clamps_$copy.log" 2>&1
    for item in isolation/clamp_only isolation/clamp_distance; do
      expected=$([ "$copy" = mended ] && echo pass || echo FAIL)
      if grep -q "^check: $expected $item:" "$out/clamps_$copy.log"; then
        echo "selftest: $item is $expected on the $copy database"
      else
        echo "selftest: $item is not $expected on the $copy database: $(grep "$item" "$out/clamps_$copy.log")"
        missed=$((missed + 1))
      fi
    done
  done
fi

if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "selftest: FAIL (exit $status, $missed damages missed)"
  exit 1
fi
echo "selftest: PASS"
