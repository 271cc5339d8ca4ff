#!/usr/bin/env bash
# Control outputs after reset, four-state, on the RTL and the netlist
# Usage: check_xreset.sh [VARIANT...], VARIANT rtl, netlist or damaged (the netlist with the flop behind pwr_iso_ack
# fed from its own output, for the self-test); rtl and netlist by default.
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/sim/cells.sh
start=$SECONDS
variants=${*:-rtl netlist}
failed=0

for variant in $variants; do
  run=build/sim/xreset_$variant
  mkdir -p "$run"
  if [ "$variant" = rtl ]; then
    sources="build/sim/rtl/top_rtl.v tb/cells/AND2x2_ASAP7_75t_R.v tb/cells/INVx1_ASAP7_75t_R.v tb/cells/ICGx1_ASAP7_75t_R.v"
    echo "check-xreset $variant: RTL elaborated by yosys-slang (build/sim/rtl/top_rtl.v)"
  else
    top=build/sim/top.v
    if [ "$variant" = damaged ]; then
      top=build/sim/top_unreset.v
      python3 scripts/sim/damage_netlist.py unreset build/sim/top.v "$top" || { failed=1; continue; }
    fi
    sources="$top build/sim/lane.v $CELL_MODELS"
    netlist_sources "check-xreset $variant" || { failed=1; continue; }
    [ "$variant" = damaged ] && echo "check-xreset $variant: reads the damaged copy $top of the top netlist"
  fi

  # compile and run
  # the netlist run records each flop's unknown state for the trace
  trace=""
  if [ "$variant" != rtl ]; then
    python3 scripts/sim/netlist_info.py watch build/sim/lane.v "$top" "$run" xreset_tb.dut xreset_tb.clk \
      || { failed=1; continue; }
    trace="-s unknown_trace scripts/sim/unknown_trace.sv"
  fi
  if ! iverilog_filtered "$run/compile.log" -g2012 -o "$run/xreset.vvp" -I "$run" -s xreset_tb $trace \
    scripts/sim/xreset_tb.sv $sources $MACRO_MODELS; then
    echo "check-xreset $variant: compilation failed"
    failed=1
    continue
  fi
  (cd "$run" && stdbuf -oL vvp -n xreset.vvp) | tee "$run/run.log"
  if grep -q "^xreset PASS" "$run/run.log"; then
    echo "check-xreset $variant: passed"
  else
    echo "check-xreset $variant: failed"
    failed=1
  fi

  # unknown outputs traced to their source flops, the noted scan_out bits too
  targets=$(sed -nE 's/^xreset (FAIL|NOTE) cycle ([0-9]+): (\S+) is .*/\3@\2/p' "$run/run.log")
  if [ -n "$trace" ] && [ -n "$targets" ]; then
    python3 scripts/sim/netlist_info.py trace build/sim/lane.v "$top" "$run/unknown_trace.txt" $targets \
      | sed "s/^/check-xreset $variant: /"
  fi
done

echo "check-xreset: $((SECONDS - start)) s"
if [ "$failed" -eq 0 ]; then
  echo "check-xreset PASS"
else
  echo "check-xreset FAIL"
  exit 1
fi
