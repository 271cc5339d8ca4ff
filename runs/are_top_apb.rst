Both levels laid out again on the APB bridge's presetn mends
============================================================

Runs ``are_lane_apb`` and ``are_top_apb`` of 2026-12-26: ``make lane-views`` and then ``make top-final
TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1 TOP_ECO_PASSES=2`` (the settings of ``make signoff``), then ``make
top-sources``, from an empty build folder on the RTL of commit b6d39d5. That commit changes the APB bridge and the
scale unit only: presetn no longer clears the command that the bridge holds for the core, and a SCALE_VALUE read cut
before the scale unit issued it is withdrawn at once. The flow is that of commit 4b57298, unchanged. Stage scripts ran
at 4 threads, detailed routing and the ECO passes at 8, as ``flow/top.mk`` pins them. No ECO patch was needed: the
new RTL went through synthesis and the whole flow.

The lane
--------

The lane's RTL did not change. It was rebuilt in 40 minutes, and its sign-off (``signoff run signoff/are_lane.toml
-j 4``) ended **SIGNOFF PASS, 28 passed**, with every recorded figure within the record check's 2% (setup +178.7 ps,
hold +14.9 ps, 22,622 cells after synthesis, 61.7 mW, the figures of run are_lane_record).

The top, stage by stage
-----------------------

From the stage logs (slow corner unless named; flow constraints, in which test_mode and scan_enable are free):

============================  ===================  ===================  ===========================================
Stage                         Setup WNS            Hold WNS             Other
============================  ===================  ===================  ===========================================
floorplan                     -                    -                    free area 35,816 um2, 34.2% used
clock tree, after repair      +21.8 ps             +19.2 ps (FF +14.7)  -
global route                  -172.3 ps            -52.7 ps             -
route_repair, repair 2        +45.1 ps             +27.0 ps             -
route_repair, new route       +6.3 ps              -29.0 (FF -26.4)     85 slew misses
detailed route, 20 iter.      -                    -                    2 markers in 45 min (1 short)
ECO pass 1 (before)           -190.5 ps, 20 ends   -54.9 ps, 158 ends   206 slew, 4 capacitance misses
ECO pass 1 (after)            -82.1 ps, 5 ends     +16.2 (FF +1.4)      30 slew misses, 1 marker; 2,230 nets, 44 min
ECO pass 2 (before)           -25.3 ps, 3 ends     +16.2 ps             29 slew misses
ECO pass 2 (after)            -47.1 ps, 2 ends     +35.8 (FF +15.0)     22 slew misses, 1 marker; 63 nets, 39 min
============================  ===================  ===================  ===========================================

- The routing stage left the same kind of short as the runs before: VSS to ``net4346`` on M6 at (71.28, 104.13) um,
  on u_lane1's west edge. The first ECO pass routed that net again and the short did not come back.
- The first pass inserted 91 buffers in 107 nets, resized 5 cells and inserted 1,013 hold buffers. It left one M2
  spacing marker between ``net10932`` (``wire10936`` to ``wd_in[98]`` of the west history macro
  ``u_scale.g_history[0].u_history.u_macro``) and that macro.
- The second pass cleared one detoured clock net, ``net5956`` (guides 198.6 um round its pins' 117.4 um), inserted 6
  buffers and 22 hold buffers and resized 3 cells. It routed ``net10932`` again, and the marker came back 0.15 um
  lower, at (38.10, 95.57) um. Its repair was judged before routing at -25.3 ps, and the extraction after routing
  read -47.1 ps: the new wires came out longer than the placement estimate that the repair timed them on.

Wire length 532,640 um (534,316 in run are_top_eco_pass2).

Sign-off top_apb
----------------

``signoff run signoff/are_top.toml -j 8 --record --out build/signoff/are_top`` on this build, with
``signoff/pending`` as committed with this record (``runs/are_top_signoff_apb.txt``): **SIGNOFF OPEN, 26 passed;
open: routing, slack, electrical; none failed.** The pending rows were written from an earlier ``--only`` probe of
the same build (slack, electrical, clocks, lvs, routing), which found LVS clean and the clocks passing.

=====================================  ==================================================================
Figure                                 top_apb
=====================================  ==================================================================
setup WNS at SS, TT, FF (func)         -47.1 ps (2 endpoints), +208.0 ps, +251.0 ps
hold WNS at SS, TT, FF (func)          +35.8 ps, +22.2 ps, +15.0 ps
port registers' clock arrival          within 48.4 ps of their mean (58.8 ps allowed)
slew                                   22 misses at SS, 21 at TT and FF, worst 1.300 ns
IR drop                                VDD 1.84%, VDD_LANE 1.93%, VSS 1.75% (2% allowed)
DRC, LVS                               clean, clean
routing                                1 M2 spacing marker
power                                  296.8 mW
cells                                  45,524 after synthesis, 53,526 placed, 125,879 in all levels
wire                                   532,636 um
bench, coverage, mutants               16 of 16 items; lines 98.1%, branches 96.1%; 100%, control 100%
=====================================  ==================================================================

Own checks on this build
------------------------

Each was run by its ``make`` target in the work tree on this build (logs outside the repository):

- floorplan-check (lane, with its self-test), scan flush and its self-test, memory BIST on the netlists, the reset
  check and its self-test, and the four-state power-off run (RTL top with the lane netlists 1,050 s, final netlists
  1,534 s) and its self-test: PASS;
- flat timing: FAIL, setup -47.1 ps at SS in func and mbist on 2 endpoints (hold +35.8 ps at SS, +1.1 ps at FF),
  the same endpoints as sign-off's; its self-test PASS;
- check-targets and floorplan-check-top: FAIL on the free-area utilization only (standard cells 25.9% placed and
  28.3% final, against the specification's start of 52%); the targets' self-test PASS.

What is open
------------

- **Setup, -47.1 ps at SS** in func and mbist on two endpoints, ``u_ingress.stage_data[392]`` and ``[136]``. Both are
  fed from ``u_ingress.read_index[0]`` through three placement buffers (fanout 58) and a long data route, whose last
  buffer ``wire5583`` takes 0.27 ns at an input slew of 0.60 ns. The flow's ECO passes are exhausted at two. A third
  pass or a repair that times its new wires on their routes was not tried.
- **22 slew misses at SS**, worst 1.300 ns at ``u_clamp0.g_bit[125].u_and/A``, which is u_lane0's output
  ``lane_res_data[53]`` going into its clamp. The others are ``place4261/A`` (0.874 ns) and wire buffers, port
  registers of u_ingress and relay registers on long routes. The scan enable misses of run are_top_eco_pass2 are gone
  from this placement.
- **One M2 spacing marker** at the west history macro (routing). LVS is clean, and the lane-edge short of the runs
  before did not come back.
