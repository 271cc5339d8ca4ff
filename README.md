# Witherite-ARE

Witherite-ARE is the FP8 scaled allreduce engine of one 200G port of an AI training NIC. It adds peer contributions of
FP8 gradients (E4M3 and E5M2, with per-tensor power-of-two scales) into FP32 partial sums in four reduction lanes,
exchanges each chunk's absolute maximum with the fabric, and requantizes the chunk onto a 256-bit egress stream with a
new scale taken from a 16-deep amax history. The lanes are one hardened partition (`are_lane`) placed four times on a
switched supply; the always-on top (`are_top`) keeps the history, the scales and the registers. It is built in ASAP7
for 850 MHz.

![Routed top level (run are_top_clamps): the L-shaped die, 218.16 um tall in its west arm, with the history macros' two columns open at the channel above u_lane1, the four lanes and the south strip](runs/are_top_route.png)

## The layout

Both levels are built by `make signoff` from the RTL of commit b6d39d5. The lane is routed with GDS and hand-off
views. The top stands on the raised floorplan of commit b7a94ac (u_lane1 and u_lane0 17.28 um higher than the south
arm's lanes, each history column's macros apart at the channel above u_lane1) with the bump array of commit 3c0662a.
Before global placement, the placement stage puts each lane output's AND clamp in the rows just below its pin, at
the pin's x, and each lane's clamp enable inverter below its clamps, and marks the net from the pin to the clamp
dont_touch, so that the boundary holds only wire and the clamp and each lane's enable tree stays in its own rows
(run are_top_clamps, `runs/are_top_clamps.rst`).
In both levels' power grids, each M3 pad of the via stacks from the M2 rails to the M5 straps is stretched to 38 nm
across the rail (`flow/common/supply_pads.tcl`), so that none of its edges is a line end under the M3 spacing rules.
The top keeps its M6 and V6 1.2 um clear of the lanes' west and east edges, where their M6 straps end, and closes on
M2 to M6 the sliver of each global route gcell that a lane's side edge crosses, so that no route changes layer inside
a lane's edge (`runs/are_top_pads.rst`). Its repair puts the hold uncertainty that the lanes' timing model needs on
both sides of a lane's edge: at the lanes' clock pins and at the 540 registers that lane outputs reach.
After detailed routing it goes through three ECO passes on the routed database (`TOP_ECO_PASSES=3`):

- the first two (`flow/top/eco_stage.tcl`) repair slew, capacitance, setup and hold on the extracted route and
  route the changed nets incrementally;
- the third (`flow/top/eco_detour_stage.tcl`, `runs/are_top_detour.rst`) hands every net that the routing stage
  detoured to the router as a new net, repairs with those nets on the placement estimate, and routes the changed
  nets; in run are_top_clamps it renewed 56 nets routed 12,124 um for 5,328 um between their pins, which came back
  at 7,774 um. Its sign-off configuration, `signoff/are_top_eco.toml`, is the top's with the same limits, a `[frozen]` table
  against the second pass's routed database and the pass's own goals (setup and hold met, no router violation).

## Status

The design is **not signed off**.

- **Lane** (`signoff run signoff/are_lane.toml`, sign-off lane_pads, `runs/are_lane_signoff_pads.txt`): **SIGNOFF
  PASS, 27 passed**, on the lane laid out by the flow of commit 4e79910. The own wire rules deck finds no marker on
  the whole die. `make flat-timing-lane` and `make floorplan-check` pass.
- **Top**: the flow of commit 90064a4 (stretched supply pads, the M6 and V6 keep-out at the lanes' strap ends, the
  closed edge gcells, hold uncertainty out of the lanes) has laid the top out through its routing stage (run
  are_top_pads, `runs/are_top_pads.rst`): detailed routing ended at 0 violations, and the own deck finds no marker on
  that stage's database streamed to GDS. The first two ECO passes also ended at 0 router violations; on the second's
  extraction setup is +33.0 ps at SS, hold +35.0 ps at SS and +14.9 ps at FF, with 24 slew misses. The third pass had
  not finished when this was written, so this layout has no final GDS, no top sign-off, no flat timing and no own
  checks yet. The figures of the top in the table below
  are those of the last top that was signed off, run are_top_clamps (sign-off top_clamps,
  `runs/are_top_signoff_clamps.txt`), laid out by the flow of commit 4747a92, which left one short at u_lane1's west
  edge, 21 slew misses at SS and flat-timing hold misses at FF; its pending rows in `signoff/pending` stand until a
  sign-off of the new layout.
- **Own checks** on the final netlists and databases of run are_top_clamps: scan flush, memory BIST, reset and the
  four-state power-off run pass, and the clamp items of the targets check and of `floorplan-check-top` pass. Flat
  timing fails on two hold endpoints at FF (-2.7 and -1.3 ps); the targets check and `floorplan-check-top` fail on
  the top's utilization. Every self-test passes, each check failing on its damaged input, and so does
  `make wire-rules-selftest`.

## Targets and results

The top's rows name run are_top_clamps (sign-off top_clamps), the last top laid out to GDS and signed off, by the
flow of commit 4747a92; the layout of the current flow has reached its routing stage only (run are_top_pads), whose
figures stand in their own row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`FIGURE elements_per_kcycle`) | at least 31,900 | 32,000 | top_clamps `bench` |
| Global amax to first output (`FIGURE amax_latency_cycles`) | at most 15 | 14 | top_clamps `bench` |
| Bench runs on RTL and netlist | all pass | 16 of 16 items on RTL; 24 of 24 on the netlist | top_clamps `bench`, `gatesim` |
| Coverage of lines and branches (top bench) | 90% each | lines 98.1%, branches 97.0% | function_faults (`signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants,faults`, CI's function step, on the bench of commit 83a697a) |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same run |
| Listed faults caught (sign-off's `faults`) | every one | 1 of 1: the pending-offer mutant of `rtl/are_amax.sv` line 202 fails `test=ready,seed=2` (`tests/faults/amax_pending_pop.patch`) | the same run, and CI |
| Lane coverage; mutants (all, control) | 90%; 26 of 30, 14 of 20 | lines 98.7%, branches 98.8%; 26 of 30, 19 of 20 | lane_pads |
| Lane setup and hold WNS, every mode at SS, TT and FF | at least 0 | setup +183.3 ps, hold +15.0 ps | lane_pads `slack` |
| Lane routing, DRC, LVS | no marker | routing, LVS, the own wire rules deck (whole die) and the kit's deck (36 of 112 windows) clean | lane_pads |
| Lane static IR drop at 1x (61.7 mW) | 0.4% | 0.223% | lane_pads `ir` |
| Top setup WNS, func and mbist, at SS / TT / FF | at least 0 | +32.3 / +229.4 / +300.5 ps | top_clamps `slack` |
| Top hold WNS, every mode, at SS / TT / FF | at least 0 | +15.7 / +9.5 / +4.1 ps | top_clamps `slack` |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits | **21 slew misses at SS** (7 at TT, 6 at FF), worst 0.452 ns at `u_egress.incoming_word[59]/D`, none at a clamp; capacitance and fanout met | top_clamps `electrical` |
| Top port registers' clock arrival | within 58.8 ps of their mean | PASS, 24 of 24 clock items | top_clamps `clocks` |
| Top routing, DRC, LVS | no marker | **one short** (net4981 onto u_lane1's VSS strap at (71.3, 50.1) um, on V6 and M6), so routing and LVS open; DRC clean | top_clamps |
| Top routing stage and first two ECO passes of the current flow | no marker | 0 router violations after each; the own wire rules deck finds no marker on the routing stage's database streamed to GDS; after the second pass, setup +33.0 ps at SS, hold +14.9 ps at FF and 24 slew misses on its extraction; the third pass, the final GDS and sign-off have not run | are_top_pads |
| Top static IR drop at 1x (top share) | 2.0% | VDD 1.76%, VDD_LANE 1.93%, VSS 1.67% | top_clamps `ir` |
| Top power at TT | - | 296.9 mW (macros' power from the figures the specification gives; an estimate) | top_clamps `power` |
| Third ECO pass kept registers, logic, clock tree, pins and outline | unchanged | PASS | top_clamps `frozen` |
| Flat timing over both levels' final netlists | setup and hold met | **FAIL**: hold -2.7 ps and -1.3 ps at FF on two relay flops fed from u_lane3's clamps, every mode; setup +27.7 ps at SS | `make flat-timing` on are_top_clamps |
| Scan shift through every chain, memory BIST, reset, four-state power-off on the final netlists | pass | PASS (power-off: RTL top with the lanes' netlists 15 min, final netlists 21 min) | `make check-scan`, `check-mbist-netlist`, `check-xreset`, `check-poweroff` |
| Lane utilization (cells and macros over the core) | 54% start | 57.1% (cells 3,064 um2 and macros 2,247 um2 over 9,303 um2) | `make check-targets` |
| Top free-area utilization (standard cells) | 52% start | **28.3%** (8,017 of 28,347 um2), FAIL | `make check-targets` |
| SLVT share of cells, engine | at most 35% | 16.3% of cells, 13.0% of area (lane 22.2%, top 5.9%) | `make check-targets` |
| Channels between partitions | at most 12 um | 10.85 um widest | `make check-targets` |
| Pins, layers, macros, scan chains | the plan's | pass: pin edges and layers, routing up to M7, supplies up to M9, macros fixed in mirrored pairs, three top chains and the lanes' chains whole | `make check-targets` |
| Every lane output straight into its clamp, the clamp at the pin | the plan's | pass: 544 of 544 lane outputs drive only their clamp, the farthest clamp 2.2 um from its pin (1.9 um after placement, `floorplan-check-top`) | `make check-targets` |
| Cells | about 119,000 | 125,879 in all levels after synthesis (top 45,524); 52,967 placed in the top, 23,087 in each lane | top_clamps, `make check-targets` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL of every unit at full size (`rtl/`,
frozen), the self-checking bench (`tb/`) with the twelve runs of the design review, the unit benches
(`tests/unit/`), the constraints of both levels in the three modes (`sdc/`), the UPF (`upf/`), the lane's flow from
synthesis to GDS and hand-off views, the top's flow to GDS, a full recorded sign-off run of each level, and the
project's own checks (`scripts/`: floorplan and targets, flat timing, netlist simulations), each with a self-test on
a bad input.

Open, with their records in `runs/`; the misses of sign-off and of the own checks also stand in `signoff/pending`:
- **The top of the current flow is not finished**: run are_top_pads reached the end of its routing stage with 0
  router violations, and the own deck finds no marker on that stage's GDS; the first two ECO passes ended at 0
  router violations and 24 slew misses; the third ECO pass, the final GDS, the
  top's sign-off (with `--only drc --seed 11` beside it), flat timing and the own checks on its netlists have not run
  to the end. The build continues from the third ECO pass with the settings of `make signoff`.
- **Top short at u_lane1's west edge** (run are_top_clamps): `net4981` lands on V6 and M6 on u_lane1's VSS strap at
  (71.3, 50.1) um, which opens sign-off's routing, LVS and the third pass's goal of no router violation, and the own
  deck's M6.AUX.3 (a wire meeting the strap sideways). Its cause, global route guides that changed layer in the
  gcell that u_lane1's west edge crosses 30 nm from its side, is mended in the flow of commit 90064a4 (no such guide
  on the current flow's global route, 0 markers after its routing stage); the ECO passes of that flow have not yet
  run to the end.
- **M3 tip-to-side gaps at the supply via stacks** (M3.S.2): mended in both levels' grids (commit 4e79910); the lane
  and the top's routing stage have no marker. The top's final layout has not yet been checked.
- The comment in `flow/top/groute_stage.tcl` counts seven nets with guides in the gcell at u_lane1's west edge in run
  are_top_wire_rules; the guides show six (`runs/are_top_pads.rst`). It is corrected with the next change of that
  stage, since any edit of it runs the top again from its global route.
- **Kit rules outside sign-off's windows**: sign-off's drc check runs the kit's deck on 36 of the lane's 112 windows
  of 10 um and on a sample of the top's. The own deck covers the bend and the M2, M3, M8 and M9 spacing rules on the
  whole die, and the router's own check covers the technology LEF's rules; every other rule of the kit's deck is
  judged only where the sample falls.
- **Top slew** (run are_top_clamps): 21 misses at SS (limit 0.32 ns), 7 at TT and 6 at FF, worst 0.452 ns at
  `u_egress.incoming_word[59]/D`; none at a clamp. The third pass left 20 of its 56 renewed nets over the detour
  limit. Not mended: two repairs on the renewed nets' global routes were tried in the third pass and did nothing or
  stopped (`RSZ-0074`; `runs/are_top_pads.rst`).
- **Flat timing hold** (run are_top_clamps): -2.7 ps and -1.3 ps at FF at `u_amax.lmax_relay_set0[112]/D` and
  `lmax_relay_set1[101]/D`, fed from u_lane3's lane maximum through their clamps; the top's sign-off, on the lane's
  timing model, reads hold met (+4.1 ps at FF). The repair of the current flow puts a hold uncertainty of 20 ps (for
  the clock's 8) at each of the 540 registers that lane outputs reach; flat timing has not run on its layout yet.
- **Top utilization**: 28.3% of the free area in standard cells at the end, against the specification's 52% start;
  the strips are sized from track counts, and the congestion asked for more room, not less.
- **`make signoff` as one command** with three ECO passes has not run in a clean clone: run are_top_clamps was laid
  out from the floorplan stage on by `make top-final` with the settings of `make signoff`, in three calls (after a
  makefile change, and after the second pass's crash that commit 4747a92 mends).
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
| `runs/are_top_trial_f.diff` (ingress registers in the lane channel) | 7dc251e, and every later commit up to 88de8b5 (the file it patches changed at 062411f) | `runs/are_top_keepout.rst` |
| `runs/are_top_trial_corner.diff`, `are_top_trial_gap.diff`, `are_top_trial_gapcorner.diff` (floorplans) | 6af7df2 | `runs/are_top_corner_trial.rst` |
| `runs/are_top_bumps_trial.diff` (bump array offsets; a copy of the script, not a git patch) | b7a94ac | `runs/are_top_gc_eco.rst` |
| `runs/are_top_eco_pass2e.diff` (a V6 obstruction along u_lane1's west edge in the ECO stage) | 3fe7ce3, and every later commit up to d326641 (the file it patches changed at 4747a92) | `runs/are_top_eco_pass2.rst` |
| `runs/are_top_eco_clamps.diff` (the third ECO pass's clamp moves, `ECO_CLAMPS=all` and `slew`, which the clamps placed at their pins no longer need) | d326641 | `runs/are_top_detour.rst`, `runs/are_top_clamps.rst` |
| `runs/are_top_slew_trial.diff` (a slew repair on the global routes in the third ECO pass, which stops with `RSZ-0074`) | 90064a4 | `runs/are_top_pads.rst` |

## RTL freeze

The RTL is frozen at commit b6d39d5 (the APB bridge's two presetn mends). A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. CI runs sign-off's coverage check on the bench.

## Using the repository

The test command is `make test`, which runs what CI runs: the model's known answers, the unit benches, the wire
rules deck's self-test, sign-off's function checks on the RTL (lock, design, bench, coverage, mutants, and the
listed faults, each planted in a copy), the lane's flow through global placement, the early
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
| `make wire-rules-selftest` | the own wire rules deck (`signoff/decks/wire_rules.drc`) on legal shapes at each rule's limit and on one broken case per rule |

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
| `tests/` | bench vectors (`cases/`), unit benches (`unit/`), the wire rules deck's self-test (`drc/`) and the faults that sign-off plants (`faults/`) |
| `sdc/`, `upf/` | constraints by level and mode, power intent |
| `flow/` | synthesis settings and the project's Tcl stages for both levels |
| `signoff/` | sign-off configurations, the locked limits and the own DRC deck (`decks/`) |
| `runs/` | the table of runs (`runs.csv`), run records and pictures; `runs/probes/`, the ad hoc database counts that records cite |
| `scripts/` | the CI sequence and the floorplan and scan check |
