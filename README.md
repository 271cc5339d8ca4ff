# Witherite-ARE

Witherite-ARE is the FP8 scaled allreduce engine of one 200G port of an AI training NIC. It adds peer contributions of
FP8 gradients (E4M3 and E5M2, with per-tensor power-of-two scales) into FP32 partial sums in four reduction lanes,
exchanges each chunk's absolute maximum with the fabric, and requantizes the chunk onto a 256-bit egress stream with a
new scale taken from a 16-deep amax history. The lanes are one hardened partition (`are_lane`) placed four times on a
switched supply; the always-on top (`are_top`) keeps the history, the scales and the registers. It is built in ASAP7
for 850 MHz.

![Routed top level (run are_top_detour): the L-shaped die, 218.16 um tall in its west arm, with the history macros' two columns open at the channel above u_lane1, the four lanes and the south strip](runs/are_top_route.png)

## The layout

Both levels are built by `make signoff` from the RTL of commit b6d39d5. The lane is routed with GDS and hand-off
views. The top stands on the raised floorplan of commit b7a94ac (u_lane1 and u_lane0 17.28 um higher than the south
arm's lanes, each history column's macros apart at the channel above u_lane1) with the bump array of commit 3c0662a.
After detailed routing it goes through three ECO passes on the routed database (`TOP_ECO_PASSES=3`):

- the first two (`flow/top/eco_stage.tcl`) repair slew, capacitance, setup and hold on the extracted route and
  route the changed nets incrementally;
- the third (`flow/top/eco_detour_stage.tcl`, run are_top_detour, `runs/are_top_detour.rst`) hands every net that
  the routing stage detoured (53 nets routed 13,270 um for 5,272 um between their pins) to the router as a new net,
  repairs with those nets on the placement estimate, and routes the changed nets; the detours came back at 7,521 um.
  Its sign-off configuration, `signoff/are_top_eco.toml`, is the top's with the same limits, a `[frozen]` table
  against the second pass's routed database and the pass's own goals (setup and hold met, no router violation).

## Status

The design is **not signed off**. The figures below are those of this build: run are_top_detour and its sign-off
top_detour (`runs/are_top_signoff_detour.txt`) for the top, the lane's sign-off lane_detour
(`runs/are_lane_signoff_detour.txt`), and the own checks run on both (`runs/are_top_detour.rst`).

- **Lane** (`signoff run signoff/are_lane.toml`): **SIGNOFF PASS, 27 passed**.
- **Top** (`signoff run signoff/are_top_eco.toml`): **SIGNOFF OPEN, 29 passed; open: electrical** (13 slew
  misses, with its row in `signoff/pending`). Setup, hold, routing, DRC, LVS, IR drop, the frozen check and the
  third pass's goals pass.
- **Own checks** on the final netlists and databases: flat timing, scan flush, memory BIST, reset and the
  four-state power-off run pass. The targets check fails on the top's utilization and on the clamps, and
  `floorplan-check-top` on the placed top's utilization and clamps. Every self-test passes, each check failing on its
  damaged input.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`FIGURE elements_per_kcycle`) | at least 31,900 | 32,000 | top_detour `bench` |
| Global amax to first output (`FIGURE amax_latency_cycles`) | at most 15 | 14 | top_detour `bench` |
| Bench runs on RTL and netlist | all pass | 16 of 16 items on RTL; 24 of 24 on the netlist | top_detour `bench`, `gatesim` |
| Coverage of lines and branches (top bench) | 90% each | 98.1%, 96.1% | top_detour `coverage` |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | top_detour `mutants` |
| Lane coverage; mutants (all, control) | 90%; 26 of 30, 14 of 20 | lines 98.7%, branches 98.8%; 26 of 30, 19 of 20 | lane_detour |
| Lane setup and hold WNS, every mode at SS, TT and FF | at least 0 | setup +178.7 ps, hold +14.9 ps | lane_detour `slack` |
| Lane routing, DRC, LVS | no marker | clean | lane_detour |
| Lane static IR drop at 1x (61.7 mW) | 0.4% | 0.223% | lane_detour `ir` |
| Top setup WNS, func and mbist, at SS / TT / FF | at least 0 | +31.6 / +208.5 / +286.7 ps | top_detour `slack` |
| Top hold WNS, every mode, at SS / TT / FF | at least 0 | +30.2 / +22.2 / +14.8 ps | top_detour `slack` |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits | **13 slew misses at SS** (8 at TT, 7 at FF), worst 0.521 ns at `wire10942/A`; capacitance and fanout met | top_detour `electrical` |
| Top port registers' clock arrival | within 58.8 ps of their mean | within 48.2 ps at SS, 0 of 812 over | top_detour `clocks` |
| Top routing, DRC, LVS | no marker | clean; clean; clean | top_detour |
| Top static IR drop at 1x (top share) | 2.0% | VDD 1.84%, VDD_LANE 1.93%, VSS 1.75% | top_detour `ir` |
| Top power at TT | - | 296.8 mW (macros' power from the figures the specification gives; an estimate) | top_detour `power` |
| Third ECO pass kept registers, logic, clock tree, pins and outline | unchanged | PASS, 5 of 5 items: 1 cell added (a hold buffer), none removed, resized or moved; 100 nets routed anew | top_detour `frozen` |
| Flat timing over both levels' final netlists | setup and hold met | PASS: setup +26.0 ps at SS, hold +1.0 ps at FF, every mode | `make flat-timing` |
| Scan shift through every chain, memory BIST, reset, four-state power-off on the final netlists | pass | PASS (power-off: RTL top with the lanes' netlists 1,057 s, final netlists 1,717 s) | `make check-scan`, `check-mbist-netlist`, `check-xreset`, `check-poweroff` |
| Lane utilization (cells and macros over the core) | 54% start | 57.1% (cells 3,064 um2 and macros 2,247 um2 over 9,303 um2) | `make check-targets` |
| Top free-area utilization (standard cells) | 52% start | **28.3%** (8,012 of 28,347 um2), FAIL | `make check-targets` |
| SLVT share of cells, engine | at most 35% | 16.2% of cells, 13.0% of area (lane 22.2%, top 5.8%) | `make check-targets` |
| Channels between partitions | at most 12 um | 10.85 um widest | `make check-targets` |
| Pins, layers, macros, scan chains | the plan's | pass: pin edges and layers, routing up to M7, supplies up to M9, macros fixed in mirrored pairs, three top chains and the lanes' chains whole | `make check-targets` |
| Every lane output straight into its clamp, the clamp at the pin | the plan's | **FAIL**: 198 of 544 lane outputs drive only their clamp, 346 through buffers; 166 of the direct clamps over 15 um from their pin, the farthest 132.4 um | `make check-targets` |
| Cells | about 119,000 | 125,879 in all levels after synthesis (top 45,524); 53,527 placed in the top, 23,087 in each lane | top_detour |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL of every unit at full size (`rtl/`,
frozen), the self-checking bench (`tb/`) with the twelve runs of the design review, the unit benches
(`tests/unit/`), the constraints of both levels in the three modes (`sdc/`), the UPF (`upf/`), the lane's flow from
synthesis to GDS and hand-off views, the top's flow to GDS, a full recorded sign-off run of each level, and the
project's own checks (`scripts/`: floorplan and targets, flat timing, netlist simulations), each with a self-test on
a bad input.

Open, with their records in `runs/`; the misses of sign-off and of the own checks also stand in `signoff/pending`:
- **Top slew**: 13 misses at SS (limit 0.32 ns), worst 0.521 ns at `wire10942/A`, then the clamp of u_lane0's
  output `lane_res_data[3]` at 0.468 ns, `place3715/A` 0.433 ns, `place4334/A` 0.424 ns and the clamps of
  `lane_res_data[59]`, `[34]` and `[53]` at 0.417, 0.399 and 0.375 ns. The global router still takes 20 of the 53
  detoured nets round the lanes (147 to 218 um for 74 to 108 um between their pins), among them three of u_lane0's
  outputs to their clamps in the south strip across u_lane1.
- **Clamps away from their lanes**: the placement stage places the clamps for their loads. 346 of the 544 clamped lane
  outputs reach their clamp through 787 buffers of the always-on top, which float while a lane's rail is off, and
  clamps stand up to 132 um from their pins, where the plan puts them just outside. The targets check fails on both
  (`isolation/clamp_only`, `isolation/clamp_distance`). Moving every clamp to its pin in the third ECO pass did not
  route (run are_top_detour_all, 1,907 violations after eight iterations), and moving three of them took their shared
  enable nets across u_lane1 (run are_top_detour_slew, -200.0 ps); placing the clamps at their pins from the
  placement stage on has not been tried.
- **Top utilization**: 28.3% of the free area in standard cells at the end, against the specification's 52% start;
  the strips are sized from track counts, and the congestion asked for more room, not less.
- **`make signoff` as one command** with three ECO passes has not run in a clean clone: run are_top_detour continued
  run are_top_apb's build from its second pass, by the make targets that `make signoff` calls.
- The routing stage leaves a short where a top net drops by a V6 via onto a lane M6 strap at u_lane1's west edge in
  every run on this floorplan; in this build the first ECO pass cleared it. Keeping signal V6 off the lanes' outlines
  from the routing stage on has not been tried.
- A pin without access point (DRT-1231) stops the ECO passes' detailed route now and then
  (`u_chunk_ctrl.contributions[991]/D` in run are_top_detour_all); the stages clear that cell's nets and route
  again.
- Synthesis merges the four lanes' relay registers into one set; `(* keep *)` kept only the wires in this Yosys, so
  the relays stand as one copy with buffers to each lane.
- The bench's isolation probes live in the clamp and clock gate cell models, so they watch only builds with those
  models; the netlist simulations take the kit's cells and judge isolation at the ports and with the rail monitor.
- The scan chains' last flops are datapath flops without reset, so `scan_out` is unknown in functional mode on the
  netlists until scan data is shifted in; the reset check reports it as a note.

## Patches outside the flow

Trials that the flow did not keep are kept in `runs/` as patches, outside the build and CI, each with its record:

| Patch | Applies at | Record |
|---|---|---|
| `runs/are_top_trials.diff` (placement, floorplan and bump trials) | 6aac735 | `runs/are_top_trials.rst` |
| `runs/are_top_trial_f.diff` (ingress registers in the lane channel) | 7dc251e, and every later commit so far (the file it patches has not changed since) | `runs/are_top_keepout.rst` |
| `runs/are_top_trial_corner.diff`, `are_top_trial_gap.diff`, `are_top_trial_gapcorner.diff` (floorplans) | 6af7df2 | `runs/are_top_corner_trial.rst` |
| `runs/are_top_bumps_trial.diff` (bump array offsets; a copy of the script, not a git patch) | b7a94ac | `runs/are_top_gc_eco.rst` |
| `runs/are_top_eco_pass2e.diff` (a V6 obstruction along u_lane1's west edge in the ECO stage) | 3fe7ce3, and every later commit so far (the file it patches has not changed since) | `runs/are_top_eco_pass2.rst` |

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
| `make top-cts`, `top-route`, `top-eco`, `top-final` | the top's back end to GDS (`TOP_ROUTE_ITERATIONS` caps detailed routing, `TOP_ECO_REPAIR=0` leaves repair out, `TOP_ECO_PASSES` runs one to three ECO passes) |
| `make flat-timing`, `make check-targets` (and `-selftest`) | flat timing over both levels' final netlists, and the targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS with the three ECO passes, both sign-off runs (the top's with `signoff/are_top_eco.toml`), then the own checks |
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
