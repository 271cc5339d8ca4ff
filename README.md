# Witherite-ARE

Witherite-ARE is the FP8 scaled allreduce engine of one 200G port of an AI training NIC. It adds peer contributions of
FP8 gradients (E4M3 and E5M2, with per-tensor power-of-two scales) into FP32 partial sums in four reduction lanes,
exchanges each chunk's absolute maximum with the fabric, and requantizes the chunk onto a 256-bit egress stream with a
new scale taken from a 16-deep amax history. The lanes are one hardened partition (`are_lane`) placed four times on a
switched supply; the always-on top (`are_top`) keeps the history, the scales and the registers. It is built in ASAP7
for 850 MHz.

![Routed top level (run are_top_reroute, build/top, after the ECO stage without repair): the L-shaped die with the west strip of history macros, the four lanes and the south strip](runs/are_top_route.png)

The design is **not signed off**. The lane partition is routed, with GDS and hand-off views, and its full sign-off
run ends **SIGNOFF PASS** (run are_lane_record, recorded in `runs/signoff.csv`). The top is routed on the lane-mouth
floorplan with a clock tree of regional roots, a repair at global route and the bump array 25 um east, now on the
flow of commit e2ebaeb (run are_top_reroute, `runs/are_top_reroute.rst`), and its full, recorded sign-off run on the
route without the ECO repair (run top_rec5) ends **SIGNOFF OPEN, 24 passed (open: routing, drc, lvs, slack, electrical)**; every open check has its row in
`signoff/pending`. Setup misses by 504.3 ps at SS inside the egress and by 337.7 ps on the amax port's outputs, hold
by 20.7 ps at FF on the relays into u_lane0, and 14 routing shorts stand at u_lane1's west edge; the IR drop is now
within 2% on all three rails. The run before it, top_rec4 on run are_top_keepout, read -400.6 ps setup, -3.9 ps hold
and VSS 2.12%.

The flow has since changed twice. Commit 152bcfb put the M7 straps over u_lane2 and u_lane3 at half the pitch,
dropped the keep-out along u_lane1's west edge, gave the repair 18 ps of hold uncertainty at the lanes' clock pins,
and made the repair at global route route its nets incrementally (`runs/are_top_guides.rst`). Commit 3df5d9d moved the
global route into a stage of its own, so that the repair's incremental route sees every other net's route
(`runs/are_top_usage.rst`): the repair then reads +10.5 ps setup at SS on its own routes. Detailed routing did not
converge on those routes (37,957 markers after iteration 0), so commit e2ebaeb routes the repaired netlist globally
again before detailed routing. That build (run are_top_reroute, `runs/are_top_reroute.rst`) routed to 14 shorts at
u_lane1's west edge. Its extracted setup is -504.3 ps at SS, since the new global route detours what the repair had
fixed. Its full sign-off (run top_rec5, `runs/are_top_signoff_rec5.txt`) ends SIGNOFF OPEN, 24 passed (open: routing, drc, lvs, slack, electrical).

The top has an ECO stage of its own (`flow/top/eco_stage.tcl`; `runs/are_top_eco.rst`). Its repair on the extracted
route rebuffers with the placement estimate set (commit 8218960), and its incremental routes count twice each
layer's tracks (commit 6af7df2). Run through routing on the route of are_top_reroute (run are_top_eco2), it met hold
at both corners, cut the slew misses from 1,174 to 432 and the routing markers from 14 to 3, but setup fell to
-1,428.9 ps at SS: the repair's new nets between the west strip and the channel above u_lane1 routed up to 560 um
between pins 26 to 92 um apart. The first run of the stage (are_top_eco) had read -1,135.3 ps. Neither database was
signed off. `make signoff` therefore builds the top with the recorded sign-off's settings (`TOP_ROUTE_ITERATIONS=20
TOP_ECO_REPAIR=0`), and build/top rebuilt so at commit 532f742 gives top_rec5's database again (final DEF and netlist
byte-identical). The routing detours come from the floorplan: the west strip reaches the south strip through a
14 um corridor under the history columns, and the channel above u_lane1 only over the east column on M6. Three
floorplan trials, taken to the routing stage's global route and not on main (`runs/are_top_corner_trial.rst`), test
both ways: raising u_lane1 by 17.28 um relieves the corner but overloads the channel's west end (-1,079.8 ps);
opening the history columns at the channel's height alone sends the amax port's nets round (-851.3 ps after the
repair stage); both together cut the overflow from 27,545 to 2,301, and that trial (gapcorner) routed in 57 minutes to 2 markers
with 8 setup endpoints missing (-589.7 ps at SS, TNS -1,284 ps against -24,790 ps), 32 hold endpoints (-30.1 ps at
FF) and 251 slew misses, before any ECO repair, at the cost of a die 32.4 um taller (free-area utilization 34.3% at
the floorplan).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`FIGURE elements_per_kcycle`) | at least 31,900 | 32,000 | sign-off `bench`, CI dry run at e7c9326 |
| Global amax to first output (`FIGURE amax_latency_cycles`) | at most 15 | 14 | sign-off `bench`, e7c9326 |
| Bench runs on RTL | all pass | 12 of 12 | sign-off `bench`, e7c9326 |
| Coverage of lines and branches (top bench) | 90% each | 98.5%, 96.5% | sign-off `coverage`, e7c9326 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (28 of 30 before the isolation probes) | sign-off `mutants`, 90316fd (build/tbmut/mutants); are_top_rec at f31d1e7 |
| Lane bench coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.7%, 98.8%; 26 of 30, 19 of 20 | lane sign-off, 872f014 |
| Lane routed setup WNS at SS and FF, every mode | at least 0 | +178.7 ps worst (sign-off); flat timing +184.0 / +333.3 ps at SS / FF on the build before the incremental ECO stage | lane sign-off `slack`, are_lane_record (f8f03d5, runs/are_top_route_repair.rst); flat timing at 872f014 |
| Lane routed hold WNS at SS and FF | at least 0 | +14.9 ps worst (sign-off); flat timing +39.2 / +14.6 ps on the earlier build | lane sign-off `slack`, are_lane_record; flat timing at 872f014 |
| Lane routing, DRC, LVS | no marker | clean | lane sign-off, are_lane_record |
| Lane static IR drop at 1x (61.7 mW) | 0.4% | 0.223% | lane sign-off `ir`, are_lane_record |
| Top placed setup WNS at SS, func and mbist | at least -59 ps | +26.0 ps (TNS 0) | are_top_place_corridor, 3091835 |
| Top placed hold WNS at SS | - | +16.5 ps | are_top_place_corridor, 3091835 |
| Top after the clock tree, setup WNS SS / FF, hold | - | +22.5 / +215.7 ps, hold +25.4 / +12.7 ps | are_top_cts_corridor, 3091835 |
| Top detailed route, markers | none | 14 shorts after iteration 20, all on M6 at u_lane1's west edge, on the repaired netlist routed globally again (33 with the keep-outs of are_top_keepout; 37,957 after iteration 0 on the repair's own incremental routes, stopped; 482 after iteration 11 on those of 152bcfb, stopped) | are_top_reroute, e2ebaeb (runs/are_top_reroute.rst); are_top_keepout; are_top_usage; are_top_guides |
| Top routed setup and hold WNS, every mode and corner | at least 0 | setup -504.3 ps at SS (282 endpoints), -217.6 ps at TT, -37.0 ps at FF; output setup -337.7 ps at SS; hold -20.7 ps at FF (33 endpoints, relays into u_lane0); route without the ECO repair (top_rec4 on are_top_keepout: -400.6 ps, hold -3.9 ps) | top_rec5 on are_top_reroute, 5f5ebe4 |
| Top slew and capacitance | Liberty's and the SDC's limits | 1,174 slew and 16 capacitance misses at SS (1,051 and 14 in top_rec4) | top_rec5 |
| Top port registers' clock arrival | within 58.8 ps of their mean | met (sign-off `clocks` passes; 295.9 ps on the single register tree) | top_rec4; top_rec3; top_gap_partial |
| Top ECO stage on the routed database (repair, then the changed nets routed incrementally) | - | stage of 6af7df2 (placement estimate, incremental routes at twice the tracks): repair to +20.3 ps on its estimate with 283 + 8 buffers and 584 hold buffers; routed 2,057 nets to 3 markers; extracted setup -1,428.9 ps SS, -857.6 ps FF, hold +26.1 / +12.4 ps, 432 slew and 4 capacitance misses (not signed off); stage of d7bf593 without the estimate: -1,135.3 ps, 185 markers | are_top_eco2, 6af7df2; are_top_eco, d7bf593 (runs/are_top_eco.rst) |
| Top floorplan trials to the routing stage's global route (not on main) | - | u_lane1 raised 17.28 um: overflow 6,126 (27,545 on main's floorplan), setup -1,079.8 ps SS; history columns opened at the channel: repair stage -851.3 ps; both: overflow 2,301, repair stage +4.7 ps with 53 slew misses, routing stage's global route -702.5 ps SS with TNS -2,269 ps (-240.2 and -7,414 on main's); routed to 2 markers (14), 540,371 um of wire (678,645); extracted before any repair: setup -589.7 ps SS on 8 endpoints (TNS -1,284 ps; main's -504.3 ps on 326, TNS -24,790), -4.6 ps FF, hold -30.1 ps FF (32), 251 slew and 2 capacitance misses; die 478.764 x 218.160 um, 34.3% of the free area; not signed off | are_top_corner_trial, are_top_gap_trial, are_top_gapcorner_trial; e6addad, c4e716d, 854d0bc (runs/are_top_corner_trial.rst) |
| Top routing detours, west strip to south strip | - | 350 of 851 nets over 50 um longer than their pins' half perimeter (49,996 um in all); channel to west strip 175 of 384 | 5_route.odb of are_top_reroute, ad hoc count (runs/are_top_eco.rst) |
| Top repair at global route, routed incrementally | - | +10.5 ps setup at SS, 122 slew misses, against every net's usage (flow of 3df5d9d; +2.4 ps with 107 without it, 152bcfb); the routing stage's global route of the repaired netlist then reads -240.2 ps | are_top_usage, 3df5d9d (runs/are_top_usage.rst); are_top_reroute |
| Top static IR drop, grid only, M7 at half the pitch over u_lane2 and u_lane3 | 2.0% | VDD 1.30%, VDD_LANE 1.79%, VSS 1.55% (1.30, 1.84, 1.97% before) | `make top-ir` on are_top_guides, 152bcfb |
| Top static IR drop at 1x (top share) | 2.0% | VDD 1.98%, VSS 1.86%, VDD_LANE 1.90% with the M7 straps at half the pitch over u_lane2 and u_lane3 | top_rec5 on are_top_reroute, 5f5ebe4 (VSS 2.12% in top_rec4) |
| Top on the lane-mouth floorplan | - | global route of the placement -296.6 ps SS, 22,407 overflow (-1,033.4 ps and 31,351 before); clock tree +23.2 / +228.9 ps setup, hold +1.9 / -62.5 ps | are_top_place_mouth, are_top_cts_mouth, dc5952f |
| Lane utilization at placement | 54% start | 55.5% | are_lane_first_place, 783cca6 |
| Top free-area utilization | 52% start | 44.0% at the floorplan, 47.8% placed (cells and macros) | are_top_place_corridor |
| SLVT share of placed cells | at most 35% | lane 23.7%, top 5.8% | lane final, are_top_place_rows |
| Static IR drop, top share at 1x (grid only, macros only) | 2.0% | VDD 1.61%, VDD_LANE 1.04% | are_top_first_place, e4c7b79 |
| Channels between partitions | at most 12 um | 10.8 um above `u_lane1`, 4.32 um in the south arm | are_top_place_rows |
| Cells (engine) | about 119,000 | 131,483 after synthesis (day one); 139,601 placed (top 47,253, lanes 4 x 23,087) | runs/cell_count.rst; `make check-targets-trial` on are_top_place_rows |
| Top rebuilt with the history macros apart and a VDD bump under the south arm, single register tree, unrepaired (partial sign-off, no verdict) | - | setup -568.5 ps SS (309 endpoints), -101.8 ps FF; hold -222.8 ps FF; 1,456 slew and 61 capacitance misses; port skew 295.9 ps (298 of 812); IR VDD_LANE 2.43%, VSS 2.19%, VDD 2.02%; routing 2 spacing markers; LVS clean; DRC not run | top_gap_partial on build/top_norepair, 3789882 (runs/are_top_route_gap.rst) |
| Top clock tree with regional roots, and the repair at global route | - | clk registers' arrival 523 to 567 ps at SS at global route (512 to 863 with one register tree); the repair took the global route from -523.3 to +24.8 ps setup at SS and from -123.6 to +15.0 ps hold at FF; the global route after it read -394.3 ps setup at SS and -0.8 ps hold at FF | 435ea08, 37969b5 (runs/are_top_route_gap.rst, runs/are_top_route_repair.rst) |
| Top on the lane-mouth route, unrepaired (partial sign-off, no verdict) | - | setup -520.7 ps SS, -92.1 ps FF; hold -196.9 ps FF; 1,557 slew misses; port skew 232.6 ps; IR VDD_LANE 2.23%, VSS 2.19%, VDD 3.97%; routing 5 spacing markers; LVS clean; DRC not run | top7_partial and flat timing on build/top7, dc5952f (runs/are_top_route_mouth.rst) |
| Own checks on the top's final netlist | pass | on are_top_reroute: flat timing FAIL (setup -504.3 ps SS, hold -30.4 ps FF into u_lane0), targets FAIL (free-area utilization 37.3% of cells), scan flush, reset, memory BIST and the four-state power-off run (3,400 s) PASS; every self-test PASS (fails on its damaged input) | `make flat-timing`, `check-targets`, `check-scan`, `check-xreset`, `check-mbist-netlist` on are_top_reroute, e2ebaeb; `check-poweroff` and the self-tests on the same netlists at 82b2324 to 8218960 (runs/are_top_reroute.rst, runs/netlist_checks.rst) |
| Sign-off verdict | SIGNOFF PASS on both levels | lane SIGNOFF PASS (27 passed); top SIGNOFF OPEN (24 passed, 5 open, none failed; IR now passes), the same with the same figures on the top rebuilt with `make signoff`'s settings at 532f742 | are_lane_record, 37969b5; top_rec5 on are_top_reroute, 5f5ebe4; top_head, 532f742 (runs/are_top_signoff_head.txt) |

Figures that rest on the macros' typical-only Liberty (with a 10% derate) are estimates. The grid-only IR figure
leaves the cells' own power out. The lane's figures come from its sign-off run on its final database after the ECO
stage (run are_lane_record); the lane's flat timing (`make flat-timing-lane`) gave the same worst slacks on the build before
the incremental ECO stage and was not run again.

Top outline of the signed-off database (corridor floorplan): the L with vertices (0, 0), (474.444, 0),
(474.444, 103.680), (200.556, 103.680), (200.556, 185.760), (0, 185.760) um; bounding box 474.444 x 185.760 um, which
sign-off reports as `die_area_um2` = 88,133; 65,652 um2 of L, of which the four lanes (132.516 x 71.280 um each) take
37,783 and the top's free area is 27,869 um2. The lane-mouth floorplan (commit dc5952f) widens the west strip by
4.32 um and moves the notch to (209.304, 103.680): bounding box 478.764 x 185.760 um (`die_area_um2` = 88,935 in run top7_partial), 66,818 um2 of L,
free area 29,035 um2, 42.3% at the floorplan.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL of every unit at full size (`rtl/`,
frozen), the self-checking bench (`tb/`) with the twelve runs of the design review, the unit benches
(`tests/unit/`), the constraints of both levels in the three modes (`sdc/`), the UPF (`upf/`), the lane's flow from
synthesis to GDS and hand-off views, the top's flow to GDS, a full recorded sign-off run of each level, and the
project's own checks (`scripts/`: floorplan and targets, flat timing, netlist simulations), each with a self-test on
a bad input. `make signoff` is written but was not run end to end.

Open, with their records in `runs/` and `signoff/pending`:
- the top's setup and electrical limits (run top_rec5): setup -504.3 ps at SS, output setup -337.7 ps on
  amax_tx_data, hold -20.7 ps at FF on the relays into u_lane0, 1,174 slew and 16 capacitance misses. The worst paths
  run between registers of one unit that placement put apart (the egress's FIFO read select and its head registers,
  the amax port 155 um from its registers; runs/are_top_keepout.rst). The repair at global route fixes them on its own
  routes (+10.5 ps at SS against every net's usage, flow of commit 3df5d9d), but detailed routing did not converge on
  those routes (37,957 markers after iteration 0; 482 after iteration 11 on the usage-blind routes of 152bcfb), and
  the global route from scratch that the routing stage now runs detours them again (-240.2 ps there, -504.3 ps
  extracted). FastRoute's incremental mode stops with GRT-0183 on CUGR's routes below twice its capacity. Next: a
  floorplan that gives the west strip's nets room into the south strip and into the channel (below), then the ECO
  stage's repair routed without detours;
- the ECO stage on the top (`runs/are_top_eco.rst`): its repair works on the extraction, but routed, its new nets
  detour at the channel's west end and setup gets worse (run are_top_eco2: -1,428.9 ps at SS against -504.3 ps
  without the repair, with hold met, 432 slew misses and 3 markers). `make signoff` leaves the repair out until the
  floorplan gives those nets room. DRT-1231 at `u_chunk_ctrl.contributions[17]/SE` comes back in every ECO route of
  this database and costs the stage a restart of its detailed route (7 to 14 minutes);
- the floorplan: the west strip's ways into the south strip (a 14 um corridor under the history columns) and into
  the channel above u_lane1 (over the east history column on M6 only) are too narrow for the nets that cross them
  (runs/are_top_eco.rst, runs/are_top_corner_trial.rst). Raising u_lane1 relieved the first and overloaded the second;
  the trial that opens both (branch `fp-gapcorner`) routed to 2 markers with 8 setup endpoints left (-589.7 ps at
  SS, TNS -1,284 ps) and 251 slew misses before any ECO repair, but grows the die from 88,935 to 104,447 um2 of
  bounding box. It is not on main: its ECO repair and sign-off have not been run;
- routing, LVS and DRC: 14 shorts on M6 at u_lane1's west edge, where top nets meet the lane's VSS and VDD_LANE pins
  (run top_rec5, two LVS shorts); the keep-out there in run are_top_keepout left 33 markers at the same edge;
- `make signoff` has not been run end to end from a clean checkout: the lane's flow takes about one hour, the top's
  stages to its routed database about four, and the two sign-off runs and the own checks about two and a half more,
  beyond one working session; with the stages' digests a run can go on where the last one stopped. Its top settings
  were checked by rebuilding the top's ECO and final stages in build/top (commit 532f742), which reproduced the
  database of sign-off top_rec5;
- the top's free-area utilization, 42.3% at the lane-mouth floorplan against the specification's 52%: the strips
  are sized from track counts and the congestion asks for more room, not less;
- synthesis merges the four lanes' relay registers into one set; `(* keep *)` kept only the wires in this Yosys, so
  the relays stand as one copy with buffers to each lane;
- the bench's isolation probes live in the clamp and clock gate cell models, so they watch only builds with those
  models; the netlist simulations take the kit's cells and judge isolation at the ports and with the rail monitor;
- the scan chains' last flops are datapath flops without reset, so `scan_out` is unknown in functional mode on
  the netlists until scan data is shifted in; the reset check reports it as a note.

## RTL freeze

The RTL is frozen at commit 4d5b404 (the BIST engine's idle clear). A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit. CI runs sign-off's coverage check on the bench from this
commit on.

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
