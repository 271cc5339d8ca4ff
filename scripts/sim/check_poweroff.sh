#!/usr/bin/env bash
# Four-state power-off run
# Usage: check_poweroff.sh TOP RUN, with TOP the top's netlist or elaborated RTL (lane instances left open for
# build/sim/lane.v) and RUN the run's folder name under build/sim. The rail-off run and a reference run, whose lanes
# stay powered, go side by side; an always-on unknown counts against the rail only where the reference has none.
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/sim/cells.sh
start=$SECONDS
top=$1
name=$2
run=build/sim/$name
mkdir -p "$run/rail" "$run/reference"

# fail with a reason
fail() {
  echo "check-poweroff $name: $1"
  echo "check-poweroff $name FAIL"
  exit 1
}

if [ "$top" = build/sim/top.v ]; then
  netlist_sources "check-poweroff $name" || fail "no netlists"
else
  netlist_sources "check-poweroff $name" | grep " lane netlist" || fail "no lane netlist"
  echo "check-poweroff $name: top $top"
fi

# vectors from the reference model
python3 scripts/sim/poweroff_cases.py "$run/rail/tests/cases" || fail "vector generation failed"
cp -r "$run/rail/tests" "$run/reference/"

# rail model and always-on lists from the netlists
python3 scripts/sim/netlist_info.py includes build/sim/lane.v "$top" "$run" are_tb.dut || fail "netlist lists failed"

# on the top's netlist each flop's unknown state is recorded for the trace
trace=""
if [ "$top" = build/sim/top.v ]; then
  python3 scripts/sim/netlist_info.py watch build/sim/lane.v "$top" "$run" are_tb.dut are_tb.clk || fail "watch list failed"
  trace="-s unknown_trace scripts/sim/unknown_trace.sv"
fi

# the engine testbench with the monitor beside it
# The kit's cell models carry no clamp or clock gate probe, and Icarus cannot assign the probes' package variables,
# so the bench is built without them; the rail monitor judges isolation here.
echo "check-poweroff $name: compiling with Icarus"
iverilog_filtered "$run/compile.log" -g2012 -DARE_NO_PROBES -o "$run/poweroff.vvp" -I "$run" -s are_tb -s poweroff_monitor $trace \
  tb/are_stream_monitor.sv tb/are_tb.sv scripts/sim/poweroff_monitor.sv "$top" build/sim/lane.v \
  $CELL_MODELS $MACRO_MODELS || fail "compilation failed"

# both runs where the testbench finds its vectors
echo "check-poweroff $name: running four-state in Icarus, with the rail model and without"
(cd "$run/reference" && stdbuf -oL vvp -n ../poweroff.vvp +test=poweroff +seed=3 +rail_model=0 > run.log 2>&1) &
reference=$!
(cd "$run/rail" && stdbuf -oL vvp -n ../poweroff.vvp +test=poweroff +seed=3) 2>&1 \
  | grep --line-buffered -v -e "^VCD" -e "readmemh" | tee "$run/rail/run.log"
wait $reference
echo "check-poweroff $name: reference run ended: $(grep -E '^(BENCH|POWEROFF) (PASS|FAIL)($| \()' "$run/reference/run.log" | tr '\n' ' ')"
echo "check-poweroff $name: $((SECONDS - start)) s"

# unknowns that the rail alone causes
sort "$run/rail/unknown_events.txt" > "$run/rail_events.txt"
sort "$run/reference/unknown_events.txt" > "$run/reference_events.txt"
comm -23 "$run/rail_events.txt" "$run/reference_events.txt" > "$run/rail_only_events.txt"
echo "check-poweroff $name: $(wc -l < "$run/rail_events.txt") unknown events with the rail off," \
  "$(wc -l < "$run/reference_events.txt") in the reference, $(wc -l < "$run/rail_only_events.txt") from the rail alone"
head -n 20 "$run/rail_only_events.txt" | sed "s/^/check-poweroff $name: rail-off unknown: /"

# the first unknown control outputs traced to their source
if [ -n "$trace" ] && grep -q "^POWEROFF FAIL cycle" "$run/rail/run.log"; then
  targets=$(sed -nE 's/^POWEROFF FAIL cycle ([0-9]+): control output (\S+) unknown.*/\2@\1/p' "$run/rail/run.log" | head -n 2)
  python3 scripts/sim/netlist_info.py trace build/sim/lane.v "$top" "$run/rail/unknown_trace.txt" $targets \
    | sed "s/^/check-poweroff $name: /"
fi

grep -q "^BENCH PASS" "$run/rail/run.log" || fail "the testbench did not pass"
grep -q "^POWEROFF PASS" "$run/rail/run.log" || fail "the rail-off check did not pass"
[ -s "$run/rail_only_events.txt" ] && fail "always-on state or outputs went unknown with the rail off"
echo "check-poweroff $name PASS"
