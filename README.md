# Witherite-ARE

Witherite-ARE is the FP8 scaled allreduce engine of one 200G port of an AI training NIC. It adds peer contributions of
FP8 gradients (E4M3 and E5M2, with per-tensor power-of-two scales) into FP32 partial sums in four reduction lanes,
exchanges each chunk's absolute maximum with the fabric, and requantizes the chunk onto a 256-bit egress stream with a
new scale taken from a 16-deep amax history. The lanes are one hardened partition (`are_lane`) placed four times on a
switched supply; the always-on top (`are_top`) keeps the history, the scales and the registers. It is built in ASAP7
for 850 MHz.

![Routed top level (run are_top_apb, after the second ECO pass): the L-shaped die, 218.16 um tall in its west arm, with the history macros' two columns open at the channel above u_lane1, the four lanes and the south strip](runs/are_top_route.png)

The design is **not signed off**. The lane partition is routed, with GDS and hand-off views. Rebuilt from an empty
build folder on the RTL of commit b6d39d5 (run are_lane_apb), its sign-off ended **SIGNOFF PASS, 28 passed**, with
every figure within 2% of the recorded ones (`runs/are_top_apb.rst`).

The RTL changed at commit b6d39d5 in the APB bridge and the scale unit: presetn no longer clears the command that
the bridge holds for the core, and a SCALE_VALUE read cut before the scale unit issued it is withdrawn at once. Both
levels were laid out again from synthesis by the flow of commit 4b57298, unchanged, with the settings of `make
signoff` (run are_top_apb, `runs/are_top_apb.rst`). The top stands on the raised floorplan of commit b7a94ac (u_lane1
and u_lane0 17.28 um higher than the south arm's lanes, each history column's macros apart at the channel above
u_lane1; `runs/are_top_corner_trial.rst`) with the bump array of commit 3c0662a, and `make signoff` builds it with the
ECO stage's repair and a second ECO pass on the first pass's database (`TOP_ECO_PASSES=2`,
`runs/are_top_eco_pass2.rst`). Its full recorded sign-off, top_apb (`runs/are_top_signoff_apb.txt`), ends
**SIGNOFF OPEN, 26 passed (open: routing, slack, electrical)**, with DRC and
LVS clean. Every open check has its row in `signoff/pending`:
- hold is met at every corner and mode (+15.0 ps at FF), and setup at TT and FF (+208.0 and +251.0 ps);
- the port registers' clock arrival is within 48.4 ps of the mean (58.8 ps allowed);
- IR drop VDD 1.84%, VDD_LANE 1.93%, VSS 1.75% against 2%;
- open: setup -47.1 ps at SS in func and mbist on two endpoints of u_ingress (`stage_data[392]` and `[136]`), fed
  from `read_index[0]` through a fanout of 58 and a long data route. The second ECO pass judged its repair at
  -25.3 ps before routing, and its new wires came out longer than the placement estimate;
- open: 22 slew misses at SS (worst 1.300 ns against 0.32 ns, at u_lane0's output `lane_res_data[53]` into its
  clamp), on long routes;
- open: one M2 spacing marker between `net10932` and the west history macro `u_scale.g_history[0].u_history.u_macro`
  at (38.10, 95.57) um (routing).

The build before the RTL change (run are_top_eco_pass2, sign-off top_p2 in `runs/are_top_signoff_p2.txt`) ended
SIGNOFF OPEN, 26 passed, with setup met (+16.2 ps at SS), 81 slew misses and a VSS short at u_lane1's west edge. The
same flow on the new netlist placed and routed differently: that short did not come back, and setup did not close.
`make signoff` ran end to end in a clean clone at commit 7a3a257, before the second pass existed
(`runs/are_top_clean_signoff.rst`). Run are_top_apb ran the targets that `make signoff` calls (the lane's views, the top to GDS,
the feed points, both sign-off runs and the own checks) one by one from an empty build folder in the work tree, not
in a clean clone.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`FIGURE elements_per_kcycle`) | at least 31,900 | 32,000 | sign-off `bench`, top_apb at b6d39d5; CI dry run at e7c9326 |
| Global amax to first output (`FIGURE amax_latency_cycles`) | at most 15 | 14 | sign-off `bench`, top_apb at b6d39d5; e7c9326 |
| Bench runs on RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, top_apb at b6d39d5; e7c9326 |
| Coverage of lines and branches (top bench) | 90% each | 98.1%, 96.1% (98.5%, 96.5% before the APB mends) | sign-off `coverage`, top_apb at b6d39d5; e7c9326 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (28 of 30 before the isolation probes) | sign-off `mutants`, top_apb at b6d39d5; 90316fd (build/tbmut/mutants); are_top_rec at f31d1e7 |
| Lane bench coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7%, 98.8%; 26 of 30, 19 of 20 | lane sign-off, 872f014 |
| Lane routed setup WNS at SS and FF, every mode | at least 0 | +178.7 ps worst (sign-off); flat timing +184.0 / +333.3 ps at SS / FF on the build before the incremental ECO stage | lane sign-off `slack`, are_lane_record (f8f03d5, runs/are_top_route_repair.rst); flat timing at 872f014 |
| Lane routed hold WNS at SS and FF | at least 0 | +14.9 ps worst (sign-off); flat timing +39.2 / +14.6 ps on the earlier build | lane sign-off `slack`, are_lane_record; flat timing at 872f014 |
| Lane routing, DRC, LVS | no marker | clean | lane sign-off, are_lane_record; again on are_lane_apb at b6d39d5 |
| Lane static IR drop at 1x (61.7 mW) | 0.4% | 0.223% | lane sign-off `ir`, are_lane_record |
| Top placed setup WNS at SS, func and mbist | at least -59 ps | +26.0 ps (TNS 0) | are_top_place_corridor, 3091835 |
| Top placed hold WNS at SS | - | +16.5 ps | are_top_place_corridor, 3091835 |
| Top after the clock tree, setup WNS SS / FF, hold | - | +22.5 / +215.7 ps, hold +25.4 / +12.7 ps | are_top_cts_corridor, 3091835 |
| Top detailed route, markers | none | after the APB mends: 1 M2 spacing marker at the west history macro after both ECO passes (the routing stage left 2, a VSS short to net4346 at u_lane1's west edge, which the first pass cleared); second ECO pass: 2 short markers (1 short, VSS to acc_data[64] on V6 at u_lane1's west edge, 0.64 um below the first pass's); first pass: 2 (1 short, VDD_LANE to acc_data[64]; the routing stage left the same one); floorplan before: 14 shorts after iteration 20 at u_lane1's west edge | are_top_apb, b6d39d5 (runs/are_top_apb.rst); are_top_eco_pass2, 3fe7ce3 (runs/are_top_eco_pass2.rst); are_top_gc_eco, b7a94ac; are_top_reroute, e2ebaeb |
| Top routed setup and hold WNS, every mode and corner | at least 0 | after the APB mends: setup -47.1 ps at SS on 2 endpoints, +208.0 ps at TT, +251.0 ps at FF; hold +35.8 ps at SS, +15.0 ps at FF; before them, second ECO pass: setup +16.2 ps at SS, +166.7 ps at TT, +245.6 ps at FF; hold +26.1 ps at SS, +15.0 ps at FF; first pass: setup -170.9 ps at SS on 1 endpoint; floorplan before, without the ECO repair: setup -504.3 ps at SS (282 endpoints), hold -20.7 ps at FF | top_apb on are_top_apb, b6d39d5; top_p2 on are_top_eco_pass2, 3fe7ce3; top_gc on are_top_gc_eco, b7a94ac; top_rec5 on are_top_reroute, 5f5ebe4 |
| Top slew and capacitance | Liberty's and the SDC's limits | after the APB mends: 22 slew misses at SS (21 TT, 21 FF), worst 1.300 ns at u_lane0's output into its clamp; capacitance met; before them, second ECO pass: 81 slew misses at SS (74 TT, 73 FF), worst 0.580 ns, most on scan enable pins of u_ingress's buffer registers at 0.50 ns; capacitance met; first pass: 84, worst 1.371 ns on the detoured repair net; floorplan before: 1,174 slew and 16 capacitance misses | top_apb; top_p2; top_gc; top_rec5 |
| Top port registers' clock arrival | within 58.8 ps of their mean | after the APB mends: within 48.4 ps at SS; before them, second ECO pass: within 47.7 ps at SS (43.0 TT, 40.2 FF), 0 of 810 over; first pass: 64 of 810 over, worst 83.4 ps, with two clock nets routed round the lower west history macro (170.1 and 137.9 um over half perimeters of 59.6 and 56.3 um; 93.3 and 86.0 um after the second pass) | top_apb, are_top_apb; top_p2, are_top_eco_pass2 (runs/are_top_eco_pass2.rst); top_gc, are_top_gc_eco |
| Top ECO stage on the routed database (repair, then the changed nets routed incrementally) | - | after the APB mends, first pass: from -190.5 ps setup at SS on 20 endpoints, 158 hold endpoints and 206 slew misses to -82.1 ps on 5 and 30 slew misses, 2,230 nets routed in 44 min; second pass: from -25.3 ps on 3 (one detoured clock net on the placement estimate) and 29 slew misses to -47.1 ps on 2 and 22, 63 nets routed in 39 min; before them, second pass on the first pass's database: from -170.9 ps setup at SS on 5 endpoints (with the two detoured clock nets on the placement estimate), 13 hold endpoints at FF and 84 slew misses to +19.6 ps setup, +15.0 ps hold and 81 slew misses (the stage's figures); 2 buffers for slew, 26 resized, 66 hold buffers; 166 nets routed to 2 markers in 48 min; first pass (raised floorplan): from -589.7 ps on 8 endpoints, 32 hold endpoints and 251 slew misses to -170.9 ps on 1 and 84 slew misses; 1,349 nets routed in 58 min (49 min in the clean clone); floorplan before (stage of 6af7df2): setup -1,428.9 ps at SS after the repair | are_top_apb, b6d39d5 (runs/are_top_apb.rst); are_top_eco_pass2, 3fe7ce3 (runs/are_top_eco_pass2.rst); are_top_gc_eco, b7a94ac (runs/are_top_gc_eco.rst); are_top_eco2, 6af7df2 (runs/are_top_eco.rst) |
| Top floorplan trials to the routing stage's global route | - | u_lane1 raised 17.28 um: overflow 6,126 (27,545 on the floorplan before), setup -1,079.8 ps SS; history columns opened at the channel: repair stage -851.3 ps; both (gapcorner, on main since commit b7a94ac): overflow 2,301, routed to 2 markers, 540,371 um of wire (678,645), extracted before any repair -589.7 ps SS on 8 endpoints | are_top_corner_trial, are_top_gap_trial, are_top_gapcorner_trial; e6addad, c4e716d, 854d0bc (runs/are_top_corner_trial.rst) |
| Top routing detours, west strip to south strip | - | 350 of 851 nets over 50 um longer than their pins' half perimeter (49,996 um in all); channel to west strip 175 of 384 | 5_route.odb of are_top_reroute, ad hoc count (runs/are_top_eco.rst) |
| Top repair at global route, routed incrementally | - | +10.5 ps setup at SS, 122 slew misses, against every net's usage (flow of 3df5d9d; +2.4 ps with 107 without it, 152bcfb); the routing stage's global route of the repaired netlist then reads -240.2 ps | are_top_usage, 3df5d9d (runs/are_top_usage.rst); are_top_reroute |
| Top static IR drop, grid only, M7 at half the pitch over u_lane2 and u_lane3 | 2.0% | VDD 1.30%, VDD_LANE 1.79%, VSS 1.55% (1.30, 1.84, 1.97% before) | `make top-ir` on are_top_guides, 152bcfb |
| Top static IR drop at 1x (top share) | 2.0% | after the APB mends: VDD 1.84%, VDD_LANE 1.93%, VSS 1.75%; bump array of 3c0662a, built through: VDD 1.76%, VDD_LANE 1.93% (u_lane3), VSS 1.67%; the old array on the same floorplan: VDD 2.42%, VDD_LANE 2.02%; floorplan before: VDD 1.98%, VSS 1.86%, VDD_LANE 1.90% | top_apb on are_top_apb; top_p2 on are_top_eco_pass2; the clean clone's sign-off (PASS); top_gc on are_top_gc_eco; top_rec5 |
| Top on the lane-mouth floorplan | - | global route of the placement -296.6 ps SS, 22,407 overflow (-1,033.4 ps and 31,351 before); clock tree +23.2 / +228.9 ps setup, hold +1.9 / -62.5 ps | are_top_place_mouth, are_top_cts_mouth, dc5952f |
| Lane utilization at placement | 54% start | 55.5% | are_lane_first_place, 783cca6 |
| Top free-area utilization | 52% start | raised floorplan: 34.3% at the floorplan (cells and macros), standard cells 25.9% placed and 28.3% final (the same after the APB mends); lane-mouth floorplan 42.3%; corridor floorplan 44.0% at the floorplan, 47.8% placed | are_top_gc_eco and are_top_apb (`floorplan-check-top`, `check-targets`); dc5952f; are_top_place_corridor |
| SLVT share of placed cells | at most 35% | lane 23.7%, top 5.8% | lane final, are_top_place_rows |
| Static IR drop, top share at 1x (grid only, macros only) | 2.0% | VDD 1.61%, VDD_LANE 1.04% | are_top_first_place, e4c7b79 |
| Channels between partitions | at most 12 um | 10.8 um above `u_lane1`, 4.32 um in the south arm | are_top_place_rows |
| Cells (engine) | about 119,000 | 131,483 after synthesis (day one); 139,601 placed (top 47,253, lanes 4 x 23,087) | runs/cell_count.rst; `make check-targets-trial` on are_top_place_rows |
| Top rebuilt with the history macros apart and a VDD bump under the south arm, single register tree, unrepaired (partial sign-off, no verdict) | - | setup -568.5 ps SS (309 endpoints), -101.8 ps FF; hold -222.8 ps FF; 1,456 slew and 61 capacitance misses; port skew 295.9 ps (298 of 812); IR VDD_LANE 2.43%, VSS 2.19%, VDD 2.02%; routing 2 spacing markers; LVS clean; DRC not run | top_gap_partial on build/top_norepair, 3789882 (runs/are_top_route_gap.rst) |
| Top clock tree with regional roots, and the repair at global route | - | clk registers' arrival 523 to 567 ps at SS at global route (512 to 863 with one register tree); the repair took the global route from -523.3 to +24.8 ps setup at SS and from -123.6 to +15.0 ps hold at FF; the global route after it read -394.3 ps setup at SS and -0.8 ps hold at FF | 435ea08, 37969b5 (runs/are_top_route_gap.rst, runs/are_top_route_repair.rst) |
| Top on the lane-mouth route, unrepaired (partial sign-off, no verdict) | - | setup -520.7 ps SS, -92.1 ps FF; hold -196.9 ps FF; 1,557 slew misses; port skew 232.6 ps; IR VDD_LANE 2.23%, VSS 2.19%, VDD 3.97%; routing 5 spacing markers; LVS clean; DRC not run | top7_partial and flat timing on build/top7, dc5952f (runs/are_top_route_mouth.rst) |
| Own checks on the top's final netlist | pass | after the APB mends (are_top_apb): flat timing FAIL (setup -47.1 ps at SS on 2 endpoints, hold +1.1 ps at FF), scan flush, reset, memory BIST and four-state power-off PASS, targets and floorplan-check-top FAIL (free-area utilization 28.3%); before them, after the second ECO pass (are_top_eco_pass2): flat timing PASS (setup +9.1 ps at SS, hold +1.9 ps at FF), scan flush, reset, memory BIST and four-state power-off PASS, targets FAIL (free-area utilization 28.3%); first pass in the clean clone (make signoff at 7a3a257): flat timing FAIL (-170.9 ps), targets and floorplan-check-top FAIL (utilization), scan, power-off, memory BIST and reset PASS; every self-test PASS (fails on its damaged input) | `make` targets on are_top_apb, b6d39d5 (runs/are_top_apb.rst); `make` targets in the sign-off worktree at 3fe7ce3 (runs/are_top_eco_pass2.rst); are_top_clean, 7a3a257 (runs/are_top_clean_signoff.rst) |
| Sign-off verdict | SIGNOFF PASS on both levels | after the APB mends: lane SIGNOFF PASS (28 passed), top SIGNOFF OPEN, 26 passed (open: routing, slack, electrical; none failed); before them, lane SIGNOFF PASS (27 passed; again in the clean clone); top after the second ECO pass: SIGNOFF OPEN, 26 passed (open: routing, lvs, electrical; none failed); first pass: SIGNOFF OPEN, 23 passed (open: routing, ir, lvs, slack, clocks, electrical), and in the clean clone at 7a3a257 SIGNOFF FAIL, 22 passed (failed on that commit's stale records: drc, clocks, record; open: routing, lvs, slack, electrical; IR passed) | are_lane_apb and top_apb on are_top_apb, b6d39d5 (runs/are_top_signoff_apb.txt, runs/are_lane_signoff_apb.txt); are_lane_record, 37969b5; top_p2 on are_top_eco_pass2, 3fe7ce3 (runs/are_top_signoff_p2.txt); top_gc2 on are_top_gc_eco, 7a3a257; are_top_clean at 7a3a257 (runs/are_top_clean_signoff.rst) |

Figures that rest on the macros' typical-only Liberty (with a 10% derate) are estimates. The grid-only IR figure
leaves the cells' own power out. The lane's figures come from its sign-off run on its final database after the ECO
stage (run are_lane_record); the lane's flat timing (`make flat-timing-lane`) gave the same worst slacks on the build before
the incremental ECO stage and was not run again.

Top outline on the raised floorplan (run are_top_gc_eco, sign-off top_gc): the L with vertices (0, 0),
(478.764, 0), (478.764, 103.680), (209.304, 103.680), (209.304, 218.160), (0, 218.160) um; bounding box
478.764 x 218.160 um, which sign-off reports as `die_area_um2` = 104,447 (core 102,946 um2); 73,599 um2 of L, of
which the top's free area is 35,816 um2, 34.3% used by cells and macros at the floorplan. The lane-mouth floorplan
before it had the notch at (209.304, 103.680) and the die 185.760 um tall: `die_area_um2` = 88,935, free area
29,035 um2, 42.3% at the floorplan. The corridor floorplan before that: 474.444 x 185.760 um, 88,133.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL of every unit at full size (`rtl/`,
frozen), the self-checking bench (`tb/`) with the twelve runs of the design review, the unit benches
(`tests/unit/`), the constraints of both levels in the three modes (`sdc/`), the UPF (`upf/`), the lane's flow from
synthesis to GDS and hand-off views, the top's flow to GDS, a full recorded sign-off run of each level, and the
project's own checks (`scripts/`: floorplan and targets, flat timing, netlist simulations), each with a self-test on
a bad input. `make signoff` has run end to end in a clean clone (at commit 7a3a257, with one ECO pass; above).

Open, with their records in `runs/` and `signoff/pending` (sign-off top_apb on run are_top_apb unless named):
- the top's setup at SS: -47.1 ps in func and mbist on `u_ingress.stage_data[392]` and `[136]`, from
  `u_ingress.read_index[0]` through three placement buffers (fanout 58) and a long data route whose last buffer,
  `wire5583`, takes 0.27 ns at an input slew of 0.60 ns. The second ECO pass judged its repair at -25.3 ps on the
  placement estimate of its new wires, and the routed extraction read -47.1 ps. The flow stops at two passes; a third,
  or a repair that times its new wires on their routes, has not been tried. Flat timing gives the same endpoints;
- the top's slew: 22 misses at SS, worst 1.300 ns at `u_clamp0.g_bit[125].u_and/A` (u_lane0's output
  `lane_res_data[53]` into its clamp), then `place4261/A` at 0.874 ns, wire buffers, u_ingress's port registers and
  relay registers on long routes. The ECO passes time their new wires on the placement estimate, which the routed
  wires exceed;
- routing: one M2 spacing marker between `net10932` (`wire10936` to `wd_in[98]`) and the west history macro
  `u_scale.g_history[0].u_history.u_macro` at (38.10, 95.57) um. The second ECO pass routed the net again and the
  marker came back 0.15 um lower. DRC and LVS are clean;
- the short at u_lane1's west edge, where a top net runs on the first M7 track inside the lane's outline and drops
  by a V6 via onto a lane M6 strap, came in the routing stage of every run on this floorplan (VSS to `net4346` in run
  are_top_apb, which its first ECO pass cleared; VSS to `acc_data[64]` in run are_top_eco_pass2, which stayed).
  A V6 obstruction along that edge in the ECO stage (`runs/are_top_eco_pass2e.diff`, which applies at commit 3fe7ce3
  and stays outside the flow and CI) moved the via just past it. Keeping signal V6 off the lanes' outlines from the
  routing stage on has not been tried;
- `make signoff` with the second ECO pass has not run in a clean clone of its own: run are_top_apb ran its targets
  one by one from an empty build folder;
- DRT-1231 at `u_chunk_ctrl.contributions[17]/SE` came back in every ECO route of the floorplan before; the ECO
  stage of run are_top_gc_eco did not meet it;
- the top's free-area utilization, 34.3% at the raised floorplan (28.3% of standard cells at the end) against the
  specification's 52%: the strips are sized from track counts, and the congestion asked for more room, not less;
- synthesis merges the four lanes' relay registers into one set; `(* keep *)` kept only the wires in this Yosys, so
  the relays stand as one copy with buffers to each lane;
- the bench's isolation probes live in the clamp and clock gate cell models, so they watch only builds with those
  models; the netlist simulations take the kit's cells and judge isolation at the ports and with the rail monitor;
- the scan chains' last flops are datapath flops without reset, so `scan_out` is unknown in functional mode on
  the netlists until scan data is shifted in; the reset check reports it as a note.

## RTL freeze

The RTL is frozen at commit b6d39d5 (the APB bridge's two presetn mends). A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. CI runs sign-off's coverage check on the bench.

## Using the repository

The test command is `make test`, which runs what CI runs: the model's known answers, the unit benches, sign-off's
function checks on the RTL (lock, design, bench, coverage, mutants), the lane's flow through global placement, the early
sign-off of both levels, and the floorplan and scan check with its self-test on a damaged database. It ends with a
line `ci: N passed, N failed`.

| Target | What it does |
|---|---|
| `make test` | the CI sequence |
| `make function` | sign-off's lock, design and bench checks on the RTL |
| `make lane-place`, `make lane-timing` | the lane from synthesis to placement, and its placed timing |
| `make lane-cts`, `lane-route`, `lane-eco`, `lane-final`, `lane-views` | the lane's back end, GDS and hand-off views |
| `make top-synth`, `make top-place`, `make top-timing` | the top, with the lanes as hardened blocks |
| `make top-cts`, `top-route`, `top-eco`, `top-final` | the top's back end to GDS (`TOP_ROUTE_ITERATIONS` caps detailed routing, `TOP_ECO_REPAIR=0` leaves repair out) |
| `make flat-timing`, `make check-targets` (and `-selftest`) | flat timing over both levels' final netlists, and the targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, then the own checks |
| `make check-scan`, `check-poweroff`, `check-mbist-netlist`, `check-xreset` | the project's own netlist simulations |
| `make floorplan-check` | floorplan and scan targets on the placed lane |

Each stage of both levels keeps a digest of its inputs (scripts, constraints, views, settings such as
`TOP_ROUTE_ITERATIONS` and `TOP_ECO_REPAIR`, and the stage before it) in the build folder's `digest/`, and runs
again only when that content changes, so a checkout laid anew rebuilds nothing that it already has. Calls of the top's
targets must therefore repeat the variables of the build they continue.

Tools the project needs, all on the machine as installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with its
built-in slang reader, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, `make` and `jq`. Build output goes to
`build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, own macro and cell models |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | bench vectors (`cases/`) and unit benches (`unit/`) |
| `sdc/`, `upf/` | constraints by level and mode, power intent |
| `flow/` | synthesis settings and the project's Tcl stages for both levels |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs (`runs.csv`), run records and pictures; `runs/probes/`, the ad hoc database counts that records cite |
| `scripts/` | the CI sequence and the floorplan and scan check |
