#!/usr/bin/env bash
# Targets of both levels
# Usage: check_targets.sh OUT_DIR, with CHECK_LANE_ODB and CHECK_TOP_ODB (the final databases unless set).
# CHECK_PLACED=1 accepts databases that are not routed yet, and marks the table as a trial.
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
lane_odb=${CHECK_LANE_ODB:-build/lane/final.odb}
top_odb=${CHECK_TOP_ODB:-build/top/final.odb}
placed=${CHECK_PLACED:-0}
routed=$([ "$placed" = 1 ] && echo 0 || echo 1)
mkdir -p "$out"
failed=0

# Check one level's database
check_level() {
  local level=$1
  local odb=$2
  local settings=$3
  local log=$out/$level.log
  echo "targets: $level on $odb"
  if [ ! -f "$odb" ]; then
    echo "check: FAIL database: $odb is missing" > "$log"
    cat "$log"
    failed=$((failed + 1))
    return
  fi
  CHECK_LEVEL=$level CHECK_ODB=$odb CHECK_SETTINGS="$settings" CHECK_ROUTED=$routed \
    openroad -threads 4 -exit -no_splash scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  grep '^check:' "$log"
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
}
check_level are_lane "$lane_odb" "flow/lane/settings.tcl flow/lane/floorplan.tcl"
check_level are_top "$top_odb" "flow/top/settings.tcl flow/top/floorplan.tcl"

# SLVT share of the whole engine, with the lane counted four times
# Each figure line holds cells, SLVT cells, cell area and SLVT area.
lane_figures=$(sed -n 's/^check: figure slvt //p' "$out/are_lane.log")
top_figures=$(sed -n 's/^check: figure slvt //p' "$out/are_top.log")
if [ -n "$lane_figures" ] && [ -n "$top_figures" ]; then
  engine=$(echo "$lane_figures $top_figures" | awk '{
    cells = 4 * $1 + $5; slvt = 4 * $2 + $6; area = 4 * $3 + $7; slvt_area = 4 * $4 + $8
    verdict = (slvt <= 0.35 * cells && slvt_area <= 0.35 * area) ? "pass" : "FAIL"
    printf "check: %s cells/slvt_engine: %d of %d cells (%.1f%%) and %.1f of %.1f um2 (%.1f%%) are SLVT in the top and four lanes, at most 35%%\n",
      verdict, slvt, cells, 100 * slvt / cells, slvt_area, area, 100 * slvt_area / area }')
else
  engine="check: FAIL cells/slvt_engine: a level gave no cell counts"
fi
echo "$engine" > "$out/engine.log"
echo "$engine"
if ! echo "$engine" | grep -q '^check: pass'; then
  failed=$((failed + 1))
fi

# Table of every target
{
  printf '%-9s %-33s %-5s %s\n' level item result measured
  for level in are_lane are_top engine; do
    log=$out/$level.log
    [ "$level" = engine ] && log=$out/engine.log
    sed -n 's/^check: \(pass\|FAIL\|n\/a\) \([^:]*\): \(.*\)$/\1\t\2\t\3/p' "$log" |
      awk -F'\t' -v level="$level" '{printf "%-9s %-33s %-5s %s\n", level, $2, $1, $3}'
  done
} > "$out/summary.txt"
echo "targets: databases $lane_odb and $top_odb$([ "$placed" = 1 ] && echo ', trial on databases that need not be routed')"
cat "$out/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "targets: FAIL in $failed parts"
  exit 1
fi
echo "targets: PASS"
