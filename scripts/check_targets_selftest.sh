#!/usr/bin/env bash
# Targets check on damaged databases
# Usage: check_targets_selftest.sh OUT_DIR LANE_ODB TOP_ODB
# The top's copy need not be routed, so the check runs with CHECK_PLACED=1.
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
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "selftest: FAIL (exit $status, $missed damages missed)"
  exit 1
fi
echo "selftest: PASS"
