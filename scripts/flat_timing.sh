#!/usr/bin/env bash
# Flat timing by mode and corner
# Usage: flat_timing.sh top|lane OUT_DIR
# Inputs come from FLAT_TOP_NETLIST, FLAT_TOP_SPEF_SLOW, FLAT_TOP_SPEF_FAST, FLAT_LANE_NETLIST, FLAT_LANE_SPEF_SLOW,
# FLAT_LANE_SPEF_FAST; FLAT_MODES and FLAT_CORNERS narrow the runs, and FLAT_TRIAL=1 times a top without parasitics.
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
out=$2
modes=${FLAT_MODES:-func shift mbist}
corners=${FLAT_CORNERS:-slow fast}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Liberty of one corner: the three Vts, the sum, history and scale macros
# The macros have only a typical view, which serves at every corner with a 10% derate.
corner_libs() {
  local tag=$1
  local vt
  for vt in LVT RVT SLVT; do
    printf '%s ' "$library/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz" \
      "$library/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz" \
      "$library/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz" \
      "$library/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz" \
      "$library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib"
  done
  printf '%s ' "$library/fakeregfile_128x64.lib" "$library/fakeram_256x128.lib" "$library/fakeram7_256x32.lib"
}

# One session for each mode and corner
failed=0
printf '%-8s %-6s %-6s %-6s %10s %12s %6s %10s %12s %6s  %s\n' level mode corner data \
  "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count verdict > "$out/summary.txt"
for corner in $corners; do
  case $corner in
    slow) tag=SS ;;
    fast) tag=FF ;;
    *) echo "flat: unknown corner $corner"; exit 2 ;;
  esac
  corner_upper=${corner^^}
  lane_spef_name=FLAT_LANE_SPEF_$corner_upper
  top_spef_name=FLAT_TOP_SPEF_$corner_upper
  for mode in $modes; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    echo "flat: $level $mode $corner"
    if [ "$level" = top ]; then
      settings=(FLAT_DESIGN=are_top
        "FLAT_NETLISTS=${FLAT_TOP_NETLIST:-build/top/final.v} ${FLAT_LANE_NETLIST:-build/lane/final.v}"
        "FLAT_SPEF=${!top_spef_name-build/top/final_$corner.spef}"
        FLAT_SDC=${FLAT_TOP_SDC:-sdc/are_top.sdc}
        FLAT_BLOCK=are_lane "FLAT_BLOCK_INSTANCES=u_lane0 u_lane1 u_lane2 u_lane3"
        "FLAT_BLOCK_SPEF=${!lane_spef_name:-build/lane/final_$corner.spef}"
        "FLAT_TYPICAL_ONLY=fakeregfile_128x64 fakeram_256x128 fakeram7_256x32")
    else
      settings=(FLAT_DESIGN=are_lane
        "FLAT_NETLISTS=${FLAT_LANE_NETLIST:-build/lane/final.v}"
        "FLAT_SPEF=${!lane_spef_name:-build/lane/final_$corner.spef}"
        FLAT_SDC=${FLAT_LANE_SDC:-sdc/are_lane.sdc})
    fi
    env "${settings[@]}" "FLAT_LIBS=$(corner_libs $tag)" FLAT_CORNER=$corner FLAT_OUT="$session" SIGNOFF_MODE=$mode \
      sta -threads 4 -no_init -no_splash -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1
    status=$?
    grep '^flat:' "$session/sta.log"
    if [ "$status" -ne 0 ] || [ ! -f "$session/result.txt" ]; then
      failed=$((failed + 1))
    fi
    if [ -f "$session/result.txt" ]; then
      head -1 "$session/result.txt" | awk -F'\t' -v level="$level" \
        '{printf "%-8s %-6s %-6s %-6s %10s %12s %6s %10s %12s %6s  %s\n", level, $2, $3, $4, $5, $6, $7, $8, $9, $10, $11}' \
        >> "$out/summary.txt"
    else
      printf '%-8s %-6s %-6s %-6s %s\n' "$level" "$mode" "$corner" - "no result, see $session/sta.log" >> "$out/summary.txt"
      tail -5 "$session/sta.log"
    fi
  done
done

# Summary table
echo "flat: slack in ps, counts of endpoints with negative slack"
cat "$out/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "flat: $level FAIL in $failed sessions"
  exit 1
fi
echo "flat: $level PASS"
