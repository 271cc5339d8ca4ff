#!/usr/bin/env bash
# Flat timing on damaged inputs
# Usage: flat_timing_selftest.sh OUT_DIR [TOP_NETLIST]
# Each case runs the lane alone, or the hierarchy on TOP_NETLIST without the top's parasitics, in mode func at the
# slow corner, and must fail with its own finding.
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
top_netlist=${2:-build/top/synth.v}
lane_netlist=${FLAT_LANE_NETLIST:-build/lane/final.v}
lane_spef=${FLAT_LANE_SPEF_SLOW:-build/lane/final_slow.spef}
mkdir -p "$out"
missed=0

# Run one case and look for its finding
expect() {
  local name=$1
  local finding=$2
  shift 2
  echo "selftest: case $name"
  env FLAT_MODES=func FLAT_CORNERS=slow "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep '^flat: \(FAIL\|.*WNS\)' "$out/$name.log" | head -5
  if [ "$status" -ne 0 ] && grep -q "^flat: FAIL $finding" "$out/$name.log"; then
    echo "selftest: the check caught $name"
  else
    echo "selftest: the check missed $name (exit $status)"
    missed=$((missed + 1))
  fi
}

# Make the damaged inputs
# The SPEF is cut in the middle of its nets; the tightened clock is 800 ps for 1176; lane 2's clock pin is left open.
echo "selftest: damaging copies of $lane_spef, sdc/are_lane.sdc and $top_netlist"
total=$(wc -l < "$lane_spef")
head -n $((total / 2)) "$lane_spef" > "$out/cut.spef"
sed 's/func 1176 mbist 1176 shift 10000/func 800 mbist 800 shift 10000/' sdc/are_lane.sdc > "$out/tight.sdc"
if cmp -s sdc/are_lane.sdc "$out/tight.sdc"; then
  echo "selftest: FAIL the lane constraints no longer hold the period line this test tightens"
  exit 1
fi
perl -0pe 's/(are_lane u_lane2 \((?:(?!\);).)*?\.clk\()[^)]*\)/$1)/s' "$top_netlist" > "$out/top_open_clock.v"
if cmp -s "$top_netlist" "$out/top_open_clock.v"; then
  echo "selftest: FAIL no clock connection of u_lane2 found in $top_netlist"
  exit 1
fi

# Cases
expect missing "input: missing file" FLAT_LANE_SPEF_SLOW="$out/none.spef" scripts/flat_timing.sh lane "$out/missing"
expect cut_spef "read:" FLAT_LANE_SPEF_SLOW="$out/cut.spef" scripts/flat_timing.sh lane "$out/cut_spef"
expect tight_clock "slack: [0-9]* setup" FLAT_LANE_SDC="$out/tight.sdc" scripts/flat_timing.sh lane "$out/tight_clock"
expect open_clock "constraints: no_clock" FLAT_TRIAL=1 FLAT_TOP_NETLIST="$out/top_open_clock.v" FLAT_TOP_SPEF_SLOW= \
  scripts/flat_timing.sh top "$out/open_clock"

if [ "$missed" -ne 0 ]; then
  echo "selftest: FAIL ($missed damages missed)"
  exit 1
fi
echo "selftest: PASS"
