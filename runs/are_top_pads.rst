Supply via pads, the lanes' strap ends and hold out of the lanes
================================================================

Runs of 2026-12-28, on the RTL of commit b6d39d5, with the flow of commits 4e79910 and 90064a4. The lane was laid
out again from its power grid stage by ``make lane-views`` (sign-off lane_pads), and the top from its floorplan stage
by ``make top-final TOP_LANE_VIEWS=/work/main/build/lane/views TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1
TOP_ECO_PASSES=3`` (run are_top_pads), the settings of ``make signoff``. The top's global route stage was started a
second time after its first global route (see the strap ends below), and make ran the stages after it again.

M3 gaps at the supply via pads (both levels)
--------------------------------------------

pdngen's stack from the M2 rails to the M5 straps leaves on M3 the pads of ``VIA23_1_3_36_36`` (90 x 28 nm) or
``VIA23_1_2_36_36`` (54 x 28 nm) and of ``VIA34_1_2_58_52`` (80 x 34 nm), with a ``DRCFILL`` rectangle of 90 x 34 or
54 x 34 nm that pdngen draws over them. The pad's 34 nm sides are line ends under the wire rules (an edge of 36 nm or
less), so a wire beside one needs 25 nm (M3.S.2), while the technology LEF's end-of-line rule begins below 25 nm and
the router kept 18 nm: the lane's sign-off lane_wire_rules found 2,562 gaps of 21 nm.

``flow/common/supply_pads.tcl``, called after pdngen in both levels' power grid stages, joins each via origin's pads
with pdngen's fill into one pad and covers each pad whose side is under 37 nm, and which no wider shape of its net
(a rail) covers, with a rectangle of its net that stretches that side to 38 nm about the via's centre. Every edge of
the pad is then over 36 nm, so a wire 18 nm beside it meets M3.S.1, and the router keeps 25 nm from the pad's long
edges for a wire's line end, as the LEF asks.

- Lane: 15,274 pads of 90 x 34 nm and 64 of 54 x 34 nm stretched to 38 nm; none on M2, where the rails cover the
  pads. Top: 17,740 pads of 90 x 34 nm.
- The lane routed to 0 violations. Its sign-off lane_pads (``runs/are_lane_signoff_pads.txt``) reads **SIGNOFF
  PASS, 27 passed**; the own deck finds no marker on the lane's whole die (2,562 M3.S.2 before). Setup +183.3 ps and
  hold +15.0 ps at worst over every mode and corner, 61.7 mW; the kit's deck passes on 36 of the 112 windows.
  ``make flat-timing-lane`` and ``make floorplan-check`` (with its self-test) pass.
- Top, on its routing stage's database streamed to GDS outside the build folder as the final stage streams: the own
  deck finds no marker on the whole die, the lanes' cells included (2,565 M3.S.2 in the top's grid and 2,562 in the
  lane's on run are_top_wire_rules's routing stage).

The short at u_lane1's west edge
--------------------------------

Read on the routing stage's database of run are_top_wire_rules: both shorted nets (``net4559`` and ``_31595_``) had
global route guides that change from M6 to M7 in the gcell from x = 71.25 to 71.82 um. The router's gcells are
0.57 um wide from the die's origin, and u_lane1's west edge at 71.28 um crosses that gcell 30 nm from its west side,
so the gcell is nearly all lane, yet the router counted its tracks as free. In that database six nets had guides on
M2 to M6 in that gcell column beside u_lane1: ``net4559``, ``_31595_``, ``net4981`` (the net shorted in run
are_top_clamps), ``net3846`` and ``net6027`` within the lane's height, and ``net5796`` (and ``net6027`` once more) in
the gcell row that the lane's south edge crosses. The comment in ``flow/top/groute_stage.tcl`` and the message of
commit 90064a4 count seven; the comment is corrected with the next change of that stage, since any edit of it runs
the top again from its global route.

Two mends, both in the flow:

- ``flow/top/floorplan.tcl``: a keep-out of 1.2 um on M6 and V6 outside each lane's west and east edge, where its M6
  supply straps end, so that no top M6 and no V6 lands within two gcells of a strap's end;
- ``flow/top/groute_stage.tcl``: before the global route, an obstruction on M2 to M6 over the sliver between each
  lane's west or east edge and the boundary of the gcell that the edge crosses (eight slivers, 30 to 546 nm; where a
  0.3 um keep-out of the floorplan already stands they add nothing or a few nanometres).

The first global route of run are_top_pads, with the floorplan's keep-out alone, still stacked one net from M4 to M7
in the gcell at u_lane1's west edge (``net5746``, on the free M4 and M5 of the 30 nm sliver). With the slivers closed,
the probe ``runs/probes/edge_guides.tcl`` finds none of the 48 guides on M2 to M6 in those gcell columns within a
lane's height; all 48 run along a gcell row that a lane's north or south edge crosses, outside the lane. The
detailed route then read 12,983, 704, 345 and 10 violations after iterations 0 to 3 and **0 after iteration 4**, in
47 min on 12 threads (peak 27.7 GB); run are_top_wire_rules ended its 20 iterations at 4, the two shorts among them.

Hold out of the lanes
---------------------

Flat timing of run are_top_clamps failed hold at FF at ``u_amax.lmax_relay_set0[112]/D`` (-2.7 ps) and
``lmax_relay_set1[101]/D`` (-1.3 ps), on paths from u_lane3's flops through the clamps straight to the relay flops,
where the top's sign-off on the lane's timing model read +4.1 ps. The repair's hold uncertainty (18 ps in place of the
clock's 8) stood only at the lanes' clock pins, which capture the paths into a lane but none that a lane launches.
``set_lane_hold_uncertainty`` (``flow/top/cts.tcl``), used by the repair at global route and by the three ECO passes,
now also puts 20 ps at the clock pin of each register that a lane output reaches through combinational cells: 540
registers. On the first ECO pass's database of run are_top_wire_rules, the hold slack at
``u_amax.lmax_relay_set0[112]/D`` read 12 ps less with it and the same again after ``unset_clock_uncertainty``
(slow views, placement estimate; ad hoc).

The repair at global route of run are_top_pads found 1,305 hold endpoints with the uncertainty and inserted 610 hold
buffers in its first round. The first ECO pass found 327 hold endpoints before its repair (-79.5 ps at FF at
``u_egress.head_word[185]/SI``, whose clock arrives 137 ps after its launching flop's) and inserted 1,256 hold buffers;
run are_top_clamps's first pass inserted 475.

Slew
----

Not mended. The third ECO pass times the nets that it hands to the router anew on the placement estimate, and in run
are_top_clamps 20 of its 56 such nets came back over the detour limit, with 21 slew misses at SS on the extraction.
Two repairs on those nets' global routes were tried in the third pass, stopped after its global route
(``ECO_STOP=groute``) on the first ECO pass's database of run are_top_wire_rules, with a copy of that run's lane
views; the second is kept as ``runs/are_top_slew_trial.diff`` (applies at commit 90064a4), the first only as written
here:

- with each renewed net's parasitics read from its global route and every other net's from the extraction,
  ``repair_design`` found 10 slew violations and changed no net, since it rebuilds each net it repairs on the
  placement estimate;
- with the timer on the global routes (``estimate_parasitics -global_routing``), ``repair_design`` stopped with
  ``RSZ-0074`` on ``_21921_`` (a route found to 1 of its 9 pins), as the repair at global route once did.

The ECO passes
--------------

The first ECO pass found setup -215.9 ps at SS (27 endpoints), 327 hold endpoints, 171 slew and 6 capacitance
violations on the routing stage's extraction, repaired (77 buffers in 99 nets for slew and capacitance, 12 cells
resized, 3 Vt swaps for setup, 1,256 hold buffers) and routed 3,749 nets again in 58 min on 12 threads: 6,837, 694,
205, 39, 18 and 17 violations after iterations 0 to 5, 16 from iteration 6 to 18, and 0 after the last. On its
extraction: setup -83.1 ps at SS (3 endpoints), hold +8.7 ps at SS and +1.7 ps at FF, 31 slew misses, no
capacitance violation. Run are_top_clamps's first pass ended at setup -71.8 ps, hold +23.2 ps (FF +8.8 ps), 36 slew
misses and 4 markers, two of them the shorts at u_lane1's west edge.

The second pass cleared three detoured clock nets (``clknet_5_5_0_clk_regs_west``, ``net6120`` and ``clk``), found
21 setup endpoints and 30 slew misses on the first pass's extraction, repaired (5 buffers in 27 nets, 1 cell
resized for slew; 69 for setup, 51 of them to another Vt; 76 hold buffers) and routed 246 nets in 43 min: 782, 62,
33, 11, 11 and 0 violations after iterations 0 to 5. On its extraction: setup +33.0 ps at SS, hold +35.0 ps at SS
and +14.9 ps at FF, 24 slew misses, no capacitance violation (run are_top_clamps's second pass: setup +0.4 ps, hold
+29.7 ps and FF +15.0 ps, 36 slew misses and the two shorts).

The third pass started at 05:41 and had not finished when this record was written; the session's runs end with it.
Its inputs are in the build folder (``6_eco_pass2.odb`` and the second pass's reports), and ``make top-final`` with
the settings of ``make signoff`` continues from it.

