# Witherite-ARE

Witherite-ARE is the FP8 scaled allreduce engine of one 200G port of an AI training NIC. It adds peer contributions of
FP8 gradients (E4M3 and E5M2, with per-tensor power-of-two scales) into FP32 partial sums in four reduction lanes,
exchanges each chunk's absolute maximum with the fabric, and requantizes the chunk onto a 256-bit egress stream with a
new scale taken from a 16-deep amax history. The lanes are one hardened partition (`are_lane`) placed four times on a
switched supply; the always-on top (`are_top`) keeps the history, the scales and the registers. It is built in ASAP7
for 850 MHz.

![Placed top level: the L-shaped die with the west strip of history macros, the four lanes and the south strip](runs/are_top_place.png)

The design is **not signed off**. The lane partition is routed, with GDS and hand-off views, and its full sign-off
run ends SIGNOFF OPEN with three items pending (coverage and mutants of its own bench, and IR drop). The top is
placed but misses the placed-timing target, and has no clock tree, routing or sign-off run yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`FIGURE elements_per_kcycle`) | at least 31,900 | 32,000 | bench `+test=workload`, 91c854c |
| Global amax to first output (`FIGURE amax_latency_cycles`) | at most 15 | 14 | bench `+test=workload`, 91c854c |
| Bench runs on RTL | all pass | 12 of 12 | sign-off `bench`, 91c854c |
| Coverage of lines and branches | 90% each | 98.4%, 96.5% | sign-off `coverage`, 91c854c |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off `mutants`, 91c854c |
| Lane placed setup WNS at SS, func and mbist | at least -59 ps | +130.4 ps | are_lane_first_place, 783cca6 |
| Lane routed setup WNS, SS / TT / FF, every mode | at least 0 | +106.5 / +239.7 / +313.4 ps | sign-off `slack`, are_lane_route, 9511871 |
| Lane routed hold WNS, SS / TT / FF | at least 0 | +34.8 / +21.9 / +13.0 ps | sign-off `slack`, are_lane_route, 9511871 |
| Lane routing, DRC, LVS | no marker | clean | sign-off, are_lane_route, 9511871 |
| Lane static IR drop at 1x (61.6 mW) | 0.4% | VDD 1.02%, VSS 0.77% (missed) | sign-off `ir`, are_lane_route, 9511871 |
| Top placed setup WNS at SS, func and mbist | at least -59 ps | -633.0 ps (missed) | are_top_rtl_0a507c0, fe15f36 |
| Lane utilization at placement | 54% start | 55.5% | are_lane_first_place, 783cca6 |
| Top free-area utilization at placement | 52% start | 51.8% | are_top_first_place, 5706e23 |
| SLVT share of placed cells | at most 35% | lane 24.9%, top 18.6% | first placements |
| Static IR drop, top share at 1x (grid only, macros only) | 2.0% | VDD 1.61%, VDD_LANE 1.04% | are_top_first_place, e4c7b79 |
| Channels between partitions | at most 12 um | 10.8 um above `u_lane1`, 4.32 um in the south arm | are_top_first_place |
| Cells (engine) | about 119,000 | 131,483 after synthesis | runs/cell_count.rst |
| Sign-off verdict | SIGNOFF PASS on both levels | lane SIGNOFF OPEN, top not run | are_lane_route, 9511871 |

Figures that rest on the macros' typical-only Liberty (with a 10% derate) are estimates. The grid-only IR figure
leaves the cells' own power out.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL of every unit at full size (`rtl/`), the
self-checking bench (`tb/`) with the twelve runs of the design review, the unit benches (`tests/unit/`), the
constraints of both levels in the three modes (`sdc/`), the UPF (`upf/`), and the flow of both levels through
placement (`flow/`), with the early sign-off of both levels passing.

The lane's flow runs from synthesis through clock tree, routing, an ECO stage, fill, GDS and its views (LEF and
Liberty for each corner), and its sign-off run is recorded in `runs/are_lane_route.rst` and `runs/signoff.csv`.

Open, with their records in `runs/` and `signoff/pending`:
- the lane's own bench, which is the top's workload run alone (coverage 72.7% of lines, 16 of 30 mutants); with
  the top's twelve runs the lane reaches 98.7% of lines and 25 of 30 mutants;
- the lane's IR drop (1.02% against 0.4%): the lane grid's strap pitch must be narrowed;
- the top's placed timing (-633 ps): the egress port stage needs the placement band of flow commit 08d4180, whose run
  stalled in `repair_design` (`runs/are_top_place_fence.rst`), and the chunk control's enables to 1,024 counter bits
  need registered copies; its global-route overflow (80,909 on the second placement);
- the top's clock tree, routing, GDS and sign-off, and flat timing over both levels;
- the own netlist checks in `scripts/sim/` (`make check-scan`, `check-poweroff`, `check-mbist-netlist`,
  `check-xreset`): the lane's scan chain flushes, and the four-state power-off run passes on the RTL top with the
  lane netlists, but on the top's netlist unknowns spread from contribution counters that nothing resets, the
  lanes' BIST outputs go unknown, and the chain ends of `scan_out` are unknown in functional mode;
- synthesis merges the four lanes' relay registers into one set, so the relays that the floorplan places beside
  each lane do not exist in the netlist;
- RTL freeze.

## RTL freeze

The RTL is frozen at commit 4d5b404 (the BIST engine's idle clear). A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit. CI runs sign-off's coverage check on the bench from this
commit on.

## Using the repository

The test command is `make test`, which runs what CI runs: the model's known answers, the unit benches, sign-off's
function checks on the RTL (lock, design, bench, mutants), the lane's flow through global placement, the early
sign-off of both levels, and the floorplan and scan check with its self-test on a damaged database. It ends with a
line `ci: N passed, N failed`.

| Target | What it does |
|---|---|
| `make test` | the CI sequence |
| `make function` | sign-off's lock, design and bench checks on the RTL |
| `make lane-place`, `make lane-timing` | the lane from synthesis to placement, and its placed timing |
| `make lane-cts`, `lane-route`, `lane-eco`, `lane-final`, `lane-views` | the lane's back end, GDS and hand-off views |
| `make top-synth`, `make top-place`, `make top-timing` | the top, with the lanes as hardened blocks |
| `make check-scan`, `check-poweroff`, `check-mbist-netlist`, `check-xreset` | the project's own netlist simulations |
| `make floorplan-check` | floorplan and scan targets on the placed lane |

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
| `runs/` | the table of runs (`runs.csv`), run records and pictures |
| `scripts/` | the CI sequence and the floorplan and scan check |
