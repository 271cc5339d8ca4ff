#!/usr/bin/env bash
# Memory BIST on the netlists: MATS+, March C- and March SS clean, then MATS+ with a stuck bit in a history macro
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/sim/cells.sh
start=$SECONDS
run=build/sim/mbist
mkdir -p "$run/clean" "$run/fault"

netlist_sources check-mbist-netlist || exit 1
python3 scripts/sim/netlist_info.py watch build/sim/lane.v build/sim/top.v "$run" mbist_netlist_tb.dut mbist_netlist_tb.clk \
  || { echo "check-mbist-netlist FAIL: watch list"; exit 1; }
iverilog_filtered "$run/compile.log" -g2012 -o "$run/mbist.vvp" -I "$run" -s mbist_netlist_tb -s unknown_trace \
  scripts/sim/mbist_netlist_tb.sv scripts/sim/unknown_trace.sv build/sim/top.v build/sim/lane.v $CELL_MODELS \
  $MACRO_MODELS || { echo "check-mbist-netlist FAIL: compilation"; exit 1; }

# clean run and fault run side by side
# History macro 1 is BIST index 33.
echo "check-mbist-netlist: running clean (algorithms 0, 2, 7) and with +sram_fault=sa0,g_history[1],5,17 (algorithm 0)"
(cd "$run/fault" && stdbuf -oL vvp -n ../mbist.vvp +algorithms=0 +fail_index=33 "+sram_fault=sa0,g_history[1],5,17" \
  > run.log 2>&1) &
fault=$!
(cd "$run/clean" && stdbuf -oL vvp -n ../mbist.vvp +algorithms=027) | tee "$run/clean/run.log"
wait $fault
sed 's/^/fault run: /' "$run/fault/run.log"
echo "check-mbist-netlist: $((SECONDS - start)) s"

# the first unknown output of each failed run, traced to its source
failed=0
for kind in clean fault; do
  if ! grep -q "^MBIST PASS" "$run/$kind/run.log"; then
    failed=1
    targets=$(sed -nE 's/^MBIST FAIL cycle ([0-9]+): (\S+) is [xz].*/\2@\1/p' "$run/$kind/run.log" | head -n 2)
    python3 scripts/sim/netlist_info.py trace build/sim/lane.v build/sim/top.v "$run/$kind/unknown_trace.txt" $targets \
      | sed "s/^/check-mbist-netlist $kind: /"
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "check-mbist-netlist PASS"
else
  echo "check-mbist-netlist FAIL"
  exit 1
fi
