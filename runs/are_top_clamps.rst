Lane output clamps at their pins from the placement stage on
=============================================================

Run of 2026-12-27. Run ``are_top_clamps``: ``make top-final TOP_LANE_VIEWS=/work/main/build/lane/views
TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1 TOP_ECO_PASSES=3`` (the top settings of ``make signoff``) on the RTL of
commit b6d39d5 and the lane of run are_lane_apb, not rebuilt. The top was laid out once, from its floorplan stage
on: a dry run of make with another spelling of the lane views' folder had rewritten the top's stage digests, so the
floorplan, grid and scan stages ran again too, on unchanged inputs. The placement stage was that of commit 062411f,
the third ECO pass that of commit d326641; make was stopped as the first ECO pass started and started again with
the same command, so that it read the makefile of commit d326641 (the third pass without ``ECO_CLAMPS``), and the
first pass ran whole in the second call.

Where run are_top_detour left the clamps
----------------------------------------

The targets check on run are_top_detour's final database: 346 of the 544 clamped lane outputs reached their clamp's
data input through 787 buffers of the always-on top (``isolation/clamp_only`` FAIL), and 166 of the other 198 clamps
stood over 15 um from their pin, the farthest 132.4 um (``isolation/clamp_distance`` FAIL). ``floorplan-check-top``
found the same on the placed database (382 of 544 straight into their clamp, 193 over 15 um). The placement stage
placed the clamps for their loads, its repair then buffered the long nets from the pins to the clamps, and the ECO
passes could not move them afterwards (runs are_top_detour_all and are_top_detour_slew, ``runs/are_top_detour.rst``).

The mend, in the placement stage
--------------------------------

``flow/top/place_stage.tcl``, before the first global placement:

1. For each lane, every output that drives anything must drive one clamp's data input alone (the stage stops
   otherwise); 136 outputs of each lane do, and ``res_valid`` of each drives nothing.
2. Each clamp goes on the free sites nearest its pin's x in the rows just below the lane (below the 1.08 um row
   halo), alternating between the two nearest rows from west to east, so that neighbours stand 1.056 um apart
   (the lane's output pins are 0.528 um apart); the taps and the port band's cells are taken sites.
3. Each lane's enable inverter ``u_clampN.u_invert`` goes in the third row below the lane, at the middle of its
   clamps.
4. The net from each lane pin to its clamp is set dont_touch, so that no later stage (repair at placement, clock
   tree, global route and the ECO passes) puts a cell on it; repair buffers the clamp's output.
5. The clamps and inverters stay fixed through the wirelength and the timing-driven global placements, like the
   port band's cells, and are free for repair and legalization.

A first attempt that also set the clamps and inverters dont_touch stopped in the placement stage's first repair with
``[ERROR RSZ-3006] Failed to insert buffer before loads for net u_clamp3.clamp_n``: repair could not split the enable
net before clamps that it may not touch. Only the data nets are dont_touch since.

The clamp moves of the third ECO pass (``ECO_CLAMPS=all`` and ``slew``), which this layout no longer needs, left
the stage. They are kept as ``runs/are_top_eco_clamps.diff``, which applies at commit d326641 and puts them back.
The stage without them, stopped after its global route (``ECO_STOP=groute``) on run are_top_detour's second-pass
database, renewed the same 56 nets as the stage with ``ECO_CLAMPS=none`` had, with the same global-route lengths
(7,643 um for 5,284 um between their pins).

Placement
---------

``floorplan-check-top`` on the placed database (run by hand before the clock tree stage, on a copy): the two clamp
items pass, 544 of 544 lane outputs straight into their clamp, the farthest clamp 1.9 um from its pin (the pin's
middle to the clamp's, in x plus y). It still fails on the free-area utilization, 26.1% (25.9% in run
are_top_detour). The probe ``runs/probes/clamp_tree.tcl`` on the same database: each lane's enable tree is its
inverter and 2 to 5 repair buffers, all in the rows below that lane (u_lane0's from y = 128.7 to 129.5 um, in the
channel above u_lane1), and none of its nets reaches into a lane's box.

The placement stage's repair found no setup violation at the slow corner. The clock tree stage ended at setup
+21.3 ps and hold +16.5 ps at SS (hold +7.3 ps at FF), on the placement estimate.

Routing
-------

The routing stage (20 iterations, 8 threads) ran 41 min: 12,909 violations after iteration 0 (19,473 and 20,685 in
the two routes that ``runs/are_top_keepout.rst`` lists, on an earlier floorplan), 892 after iteration 1, 396, 12, then
9 to 4, and 4 at the end: two M6 shorts where top nets (``net4559``, ``_31595_``) land on u_lane1's supply straps at
its west edge (x = 71.28 um), the short that every route of this floorplan leaves there. The first ECO pass clears
the marked nets and routes them again.

ECO passes
----------

The first pass (``flow/top/eco_stage.tcl``, 8 threads), on the routing stage's extraction: setup -215.7 ps at SS
(5 endpoints), hold -11.2 ps (FF -23.1 ps), 157 slew and 5 capacitance violations, the worst slews 1.48 and 1.43 ns
at ``u_ingress.port_data[176]/D`` and ``u_egress.incoming_word[74]/D``. It repaired 1,076 nets (65 buffers for 91
slew nets, 4 Vt swaps for setup, 475 hold buffers), cleared the two marked nets and routed 1,078 nets in 34 min
(2,322 violations after iteration 0, then 106, 67, 15, 15 and 4 from iteration 5 on). After it: setup -71.8 ps at
SS on one endpoint, hold +23.2 ps (FF +8.8 ps), 36 slew misses, and the same two shorts at u_lane1's west edge. The
failing path runs from ``test_mode`` (free in the flow's constraints, held by case analysis in every sign-off mode)
through u_lane0's clamp enable and ``u_clamp0.g_bit[109]`` to ``place3605``, whose 80.3 fF wire to
``u_egress.incoming_word[74]`` takes 364.2 ps with a slew of 1.095 ns.

The second pass crashed in its repair, right after ``repair_design``: ``Signal 11 received`` in
``sta::Search::arrivalsChanged``. It had cleared two detoured clock nets, ``clknet_5_5_0_clk_regs_west`` and
``clk``. The stage renewed each by destroying the net and making it again with the same pins, and a scratch session
showed that ``odb::dbNet_destroy`` destroys the net's ports with it (the port ``clk`` was gone after it), so the
stage connected a port that no longer existed. Commit 4747a92 renews such a net as the third pass does: the new net
first, the pins and ports moved to it, then the old net destroyed and the new one renamed. That changed the first
pass's inputs too, so make ran both passes again from the routed database.

Run again from the first pass with commit 4747a92 (``make top-final`` with the same settings), the first pass gave
the same figures to the decimal (setup -71.8 ps at SS after it, 36 slew misses, 4 markers). The second pass
cleared the same two clock nets, renewed them with their port, and ran through: its repair reached +27.1 ps on the
estimate (17 cells resized, 15 of them to another Vt; 52 hold buffers), it obstructed M6 at the two markers on
u_lane1's west edge, and routed 141 nets in 29 min (292 violations after iteration 0, then 21, 18, 5, 5 and 4 from
iteration 5 on). After it: setup +0.4 ps at SS, hold +29.7 ps (FF +15.0 ps), 36 slew misses, and the same two
nets shorted to u_lane1's straps a few microns further north (y = 93.8 and 107.3 um).

The third pass (``flow/top/eco_detour_stage.tcl``) found 56 detoured nets of 49,101 routed signal nets of at most
four pins, 12,124 um routed for 5,328 um between their pins; their worst were the nets that took the first pass's
slews, for example ``net9912`` 396.0 um for 114.2 um. Its repair on the placement estimate found 10 slew violations
and resized two cells (setup +21.9 ps at SS), and it renewed the two marked nets with M6 obstructions over their
markers: 62 nets to route, 8,237 um of global route for 5,690 um between their pins. The detailed route read 1,805
and 60 violations after iterations 0 and 1, and stopped in iteration 2 with ``[ERROR DRT-1231] Pin
u_ingress.buffer_offset[21]$_DFFE_PP_/D does not have access point``. The stage cleared that flop's five nets,
among them the clock leaf net ``clknet_leaf_28_clk_regs_channel``, and routed again: 13,873, 886, 482, 60, 56,
56, then 53 from the eighth iteration to the twentieth, the last. The pass took 65 min and ended with:

- 53 routing markers: 19 metal spacing, 15 shorts, 9 end-of-line keep-out, 7 cut spacing, 3 end-of-line spacing,
  most of them in the channel above u_lane1 (x = 71 to 123 um, y = 120 to 126 um) where that flop and its clock
  leaf stand, a few at u_lane1's west edge (M6 at x = 71.28 um) and in the south strip;
- on its extraction: setup +27.1 ps at SS (FF +267.1 ps), hold +19.6 ps at SS and +6.2 ps at FF, 21 slew misses,
  the worst 0.452 ns at ``u_egress.incoming_word[59]/D``, none at a clamp;
- the 56 detoured nets routed 7,774 um, 20 still over the detour limit.

The final stage and the GDS followed. ``make top-sources`` wrote ``signoff/are_top.sources.toml`` unchanged.

The clamps on the final database
--------------------------------

``runs/probes/clamp_tree.tcl`` on ``final.odb``: every lane's 136 clamps stand 1.33 to 2.21 um from their pins (the
pin's middle to the clamp's, in x plus y), and each lane's enable tree (its inverter and 2 to 5 buffers) stays in the
rows below that lane, none of its nets reaching into a lane's box; the enable from the isolation logic reaches the
four inverters through repair buffers (``net3896`` feeds those of u_lane0 and u_lane1).

Own checks on this build
------------------------

The netlist simulations ran by their targets' commands, side by side after one ``make sim-netlists`` (which wrote
the top's netlist from this build's ``final.v``; the lane's was up to date), since each keeps its own folder under
``build/sim``; the other checks ran by their ``make`` targets, one after another:

- ``check-scan`` and ``check-scan-selftest``: PASS;
- ``check-mbist-netlist``: PASS;
- ``check-xreset`` and ``check-xreset-selftest``: PASS;
- ``check-poweroff``: PASS on both, the RTL top with the lanes' netlists (15 min) and the final netlists (21 min);
  ``check-poweroff-selftest``: PASS, the check failing with one clamp of u_lane0 replaced by a buffer;
- ``flat-timing``: **FAIL**, hold -2.7 ps at FF at ``u_amax.lmax_relay_set0[112]/D`` and -1.3 ps at
  ``u_amax.lmax_relay_set1[101]/D``, in func, shift and mbist; setup +27.7 ps at SS, hold +18.5 ps at SS. Both
  paths start at a flop of u_lane3's lane maximum (``u_lane_max.maximum_set0[19]``, ``maximum_set1[8]``), leave the
  lane through its output buffer, and pass the clamp at the pin straight to the relay flop. In the first, the relay's
  clock arrives 100.7 ps after the lane flop's, the data takes 100.5 ps, and uncertainty, pessimism removal and
  hold time add 2.4 ps. The buffers that stood before the
  clamps in run are_top_detour added the delay that these paths now lack. The top's sign-off, which reads the lane
  through its timing model, sees hold met there (+4.1 ps at FF at worst); the ECO passes repaired hold on that model
  with their uncertainty at the lanes' clock pins, and it was not enough on these two. ``flat-timing-selftest``:
  PASS;
- ``check-targets``: FAIL on the top's free-area utilization only (28.3%, 8,017 of 28,347 um2); the clamp items
  pass, 544 of 544 lane outputs straight into their clamp, the farthest clamp 2.2 um from its pin;
- ``check-targets-selftest``: it first failed, since its damaging script could not put a buffer between a lane pin
  and its clamp on a net that the placement stage had set dont_touch (``ODB-0372``); the script now clears that flag
  on the one net it damages (``scripts/damage_targets.tcl``), and the self-test then passed: the clamp items pass on
  the mended copy and fail on the damaged one;
- ``floorplan-check-top`` (placed database): FAIL on the utilization only (26.1%); ``floorplan-check`` (lane):
  PASS.

Sign-off top_clamps
-------------------

``signoff run signoff/are_top_eco.toml -j 8 --record --out build/signoff/are_top`` on this build, with
``signoff/pending`` holding rows for routing, DRC, LVS, the goals and electrical, written from the third pass's
router report and extraction before the run (``runs/are_top_signoff_clamps.txt``): **SIGNOFF FAIL, 25 passed;
failed: drc; open: routing, lvs, electrical, goals.** The DRC deck's items passed, and the drc check failed
only on its row (``nothing fails under the pending row are_top:drc: remove the row``): sign-off's own routing check
read one short where the third pass's router had reported 53 markers. The drc row was removed after the run, and the
other rows were rewritten with sign-off's figures, their items unchanged. With the rows so corrected, ``signoff run
signoff/are_top_eco.toml -j 8 --only drc,routing,lvs,goals,electrical --out build/signoff/top_clamps_rows`` (not
recorded) read **SIGNOFF PARTIAL, 1 passed; open: routing, lvs, electrical, goals**: drc PASS, 3 of 3 items, and no
check failed; the goals check judged none of its items in that partial run (the slack figures it reads were not
run), and its row's item, router violations 2, is the one top_clamps read.

=====================================  ==================================================================
Figure                                 top_clamps
=====================================  ==================================================================
setup WNS at SS, TT, FF (func, mbist)  +32.3 ps, +229.4 ps, +300.5 ps
hold WNS at SS, TT, FF (every mode)    +15.7 ps, +9.5 ps, +4.1 ps
slew                                   21 misses at SS, 7 at TT, 6 at FF, worst 0.452 ns at
                                       u_egress.incoming_word[59]/D; none at a clamp
routing, LVS                           one short: net4981 on V6 and M6 onto u_lane1's VSS strap at
                                       (71.3, 50.1) um
DRC                                    clean
IR drop                                VDD 1.76%, VDD_LANE 1.93%, VSS 1.67% (2% allowed)
frozen, clocks, ir, slack              PASS
goals                                  4 of 5: router violations 2 (at most 0)
power                                  296.9 mW
wire                                   529,324 um (526,892 in run are_top_detour)
cell area                              7,883 um2 (7,878 in run are_top_detour)
=====================================  ==================================================================

The lane was not rebuilt; its sign-off ran again on the same build (``signoff run signoff/are_lane.toml -j 4
--record``, sign-off lane_clamps, ``runs/are_lane_signoff_clamps.txt``): **SIGNOFF PASS, 27 passed**, with the same
figures as lane_detour (setup +178.7 ps, hold +14.9 ps).

Met and not met
---------------

Met: every lane output of all four lanes drives only its clamp's data input, and the clamp stands just outside its
pin (the targets check's and ``floorplan-check-top``'s clamp items pass); each lane's enable tree stays in its own
rows; setup and hold in every mode at SS, TT and FF at sign-off; IR drop; DRC; the lane at SIGNOFF PASS.

Not met: routing and LVS are not clean (one short at u_lane1's west edge); slew is worse in count than run
are_top_detour's (21 misses at SS against 13), though its worst is lower (0.452 ns against 0.521 ns); flat timing
fails on two hold endpoints at FF (-2.7 ps). Each stands in ``signoff/pending`` and the README.
