#!/usr/bin/env bash
# Scan shift simulation through every chain
# Usage: check_scan.sh LANE [TOP]: the lane's chain on LANE, then the top's seven chains on TOP with LANE inside.
# Verilator runs the shift on cell models written from the Liberty functions; one pass of length + 64 pattern bits
# goes through each chain, all chains at once.
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/sim/cells.sh
start=$SECONDS
lane=$1
top=${2:-}
run=build/sim/scan_$(basename "$lane" .v)
mkdir -p "$run"
failed=0

# netlists read
if [ "$lane" = build/sim/lane.v ]; then
  levels="lane"
  [ -n "$top" ] && levels="lane|top"
  netlist_sources check-scan | grep -E " ($levels) netlist"
else
  echo "check-scan: lane netlist $lane${top:+, top netlist $top}"
fi
liberty_models || { echo "check-scan FAIL: cell models"; exit 1; }

# chain lengths and inversions traced in the netlists
python3 scripts/sim/netlist_info.py chains "$lane" $top > "$run/chains.json" || { echo "check-scan FAIL: trace failed"; exit 1; }
field() {
  python3 -c "import json,sys; data=json.load(open('$run/chains.json')); print($1)"
}
echo "check-scan: lane chain from $(field "data['lane']['start']") of $(field "data['lane']['flops']") flops," \
  "$(field "data['lane']['scan_flops']") scan flops in the lane"

# Build one bench with Verilator
# Each lane netlist is compiled once for its four instances, which keeps the top's build within minutes. Three
# build jobs leave a core for a simulation beside it.
build() {
  local bench=$1
  shift
  local built=$SECONDS
  printf '`verilator_config\nno_inline -module "are_lane"\n' > "$run/scan.vlt"
  echo "check-scan: building $bench with Verilator (log $run/$bench.build.log)"
  if ! verilator --binary --timing -j 3 --build-jobs 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top-module "$bench" -CFLAGS -O1 --output-split 20000 -Mdir "$run/$bench" "$run/scan.vlt" \
    "$PWD/scripts/sim/scan_chain_check.sv" "$PWD/scripts/sim/$bench.sv" "$@" $LIBERTY_MODELS $MACRO_MODELS \
    > "$run/$bench.build.log" 2>&1; then
    grep -m 10 "%Error" "$run/$bench.build.log"
    return 1
  fi
  echo "check-scan: $bench built in $((SECONDS - built)) s"
}

# Run one bench and time its shift
shift_run() {
  local bench=$1
  local log=$2
  shift 2
  local shifted=$SECONDS
  "$run/$bench/V$bench" "$@" | grep -v -e "^- " | tee "$log"
  echo "check-scan: $bench shifted in $((SECONDS - shifted)) s"
}

# lane chain
if build scan_lane_tb "$lane"; then
  shift_run scan_lane_tb "$run/lane.log" +length=$(field "data['lane']['flops']") \
    +inversions=$(field "data['lane']['inversions']")
  grep -q "^SCAN PASS lane" "$run/lane.log" || failed=1
  if [ "$(field "data['lane']['flops']")" != "$(field "data['lane']['scan_flops']")" ]; then
    echo "check-scan: the lane chain misses scan flops"
    failed=1
  fi
else
  failed=1
fi

# top chains 0 to 6, the lanes' through the top
if [ -n "$top" ]; then
  echo "check-scan: top netlist $top ($(field "data['top_scan_flops']") scan flops, $(field "data['top_plain_flops']") plain synchronizer flops)"
  arguments=""
  for index in 0 1 2 3 4 5 6; do
    echo "check-scan: top chain $index from $(field "data['top'][$index]['start']"): $(field "data['top'][$index]['flops']") flops, lanes $(field "data['top'][$index]['lanes']")"
    arguments="$arguments +length$index=$(field "data['top'][$index]['flops']") +inversions$index=$(field "data['top'][$index]['inversions']")"
  done
  own=$(field "sum(chain['flops'] for chain in data['top'][:3])")
  if [ "$own" != "$(field "data['top_scan_flops']")" ]; then
    echo "check-scan: chains 0 to 2 hold $own flops of the top's $(field "data['top_scan_flops']") scan flops"
    failed=1
  fi
  if build scan_top_tb "$top" "$lane"; then
    shift_run scan_top_tb "$run/top.log" $arguments
    grep -q "^SCAN PASS top" "$run/top.log" || failed=1
  else
    failed=1
  fi
fi

echo "check-scan: $((SECONDS - start)) s"
if [ "$failed" -eq 0 ]; then
  echo "check-scan PASS"
else
  echo "check-scan FAIL"
  exit 1
fi
