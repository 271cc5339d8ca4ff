Top routed with repair at global route
======================================

Runs of 2026-12-24: the lane rebuilt from its clock tree stage with the flow of commits 435ea08 and 2213474 and
signed off (run ``are_lane_record``); the top's regional-root clock tree routed after a repair on global route
parasitics (run ``are_top_route_repair``, commits 37969b5 and after), with 4 threads to the repair and 8 in routing.

Lane
----

The clock tree stage (commit 435ea08) and the ECO stage (commit 2213474) had changed since the lane was last built,
so ``make lane-views`` rebuilt it from its clock tree stage. The lane sets no tree region, and its tree came out as
before. The ECO stage found 29 slew misses, changed 52 nets and routed them in 10 minutes::

    eco: found setup, 0, hold, 0, slew, 29, capacitance, 0
    eco: repair mode incremental
    eco: 52 nets changed by the repairs
    eco: left setup, 0, hold, 0, slew, 0, capacitance, 0

``signoff run signoff/are_lane.toml -j 4 --record`` then ended::

    SIGNOFF PASS are_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +178.7 ps and hold +14.9 ps worst, 61.72 mW, 125,842 um of wire; runs/signoff.csv holds these figures
now (it held +184.0 and +14.6 ps from the ECO stage that routed everything again).

The routing stage's script then changed for the top (commits b07ca8e and 37969b5), so ``make lane-views`` routed
the lane again from its tree database. Its routed database, netlist, DEF, abstract and timing models came out
byte for byte the same as those that were signed off above (SHA-256 compared; the SPEF files differ only in their
``*DATE`` line), so the recorded run stands for the lane as the flow now builds it.

Top: where the global route loses the time
------------------------------------------

The regional-root tree (commit 435ea08, judged at global route in run ``are_top_cts_regions``) left setup at
-523.3 ps at SS on the global route. Its tree database was the output of the committed tree stage on this
placement (the ad hoc run of the same scripts, copied in as build/top/4_cts.odb rather than built again). The
worst paths, traced ad hoc on the routes that the router wrote, with each net's guide length against its pins'
half-perimeter:

* ``amax_tx_data[26]``: its register ``u_amax.amax_tx_data[26]`` stands at (180.4, 2.7) um and its pin on the
  south edge at x = 24.5 um. One BUFx3 drove the whole 155 um to the port buffer at the pin: 106.5 fF, a 2.1 ns
  slew and 708 ps of wire (slack -527.1 ps).
* ``in_ready``: its register in the chunk controller stands at (233.5, 18.4) um, its pin on the west edge at
  y = 94 um; two BUFx3 over 230 um.
* After a repair, a second global route detoured other nets instead: the port net of ``amax_tx_data[34]`` had
  153 um between its pins and a 891 um guide, and a net on the way to ``u_egress.out_word[100]`` 129 um and a
  666 um guide.

Guides that cross a line across the south strip at x = 100, 150 and 200 um (under u_lane1) count 100 to 127 on M4
in each 5 um of the strip's height, where M4 has 104 tracks, three quarters of them left to the router by the
layer adjustment; at x = 150 um, 782 nets cross, 541 guide boxes lie on M4 and 337 on M6. East of u_lane2's
middle the strip is nearly empty. The strip under u_lane1 carries the egress FIFO's words to the port band and
the lanes' buses around the corner, and its horizontal layers are full; the detours follow from that.

Top: repair at global route
---------------------------

Until now the top, routed globally by the three-dimensional router, skipped the repair at global route and left
everything to the ECO stage. A new stage between the clock tree and routing (``flow/top/route_repair.tcl``,
writing build/top/4_route_repair.odb) routes globally, repairs on the global route's parasitics and legalizes.
Two ways that failed first, ad hoc:

* ``repair_design`` with the parasitics straight from the global route stopped on
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold6869/Y' and net 'net6865' ... found
  route to 1 pins, expected 2``. With the placement estimate set and the global route's SPEF read back, the
  resizer rebuilds along Steiner trees and times the other nets on their global routes.
* Global routing again in the same session (commit b07ca8e) read 55,346 overflow against 24,125 and stopped on
  ``[ERROR GRT-0076] Net clkdelaynet_channel_0 does not have route guides``. The routing stage now opens the
  repaired database in a session of its own (``ROUTE_INPUT``).

::

    global route before repair: slow setup_wns -523.3, setup_tns -17940.7, hold_wns -102.7, hold_tns -5141.4 ps
    global route before repair: fast setup_wns -281.6, setup_tns -992.5, hold_wns -123.7, hold_tns -14276.4 ps
    route repair: slew 805, capacitance 32 before repair
    [INFO RSZ-0038] Inserted 276 buffers in 378 nets.
    [INFO RSZ-0094] Found 54 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 2397 hold buffers.
    global route after repair: slow setup_wns 24.8, setup_tns 0.0, hold_wns 26.3, hold_tns 0.0 ps
    global route after repair: fast setup_wns 179.3, setup_tns 0.0, hold_wns 15.0, hold_tns 0.0 ps
    route repair: slew 119, capacitance 0 after repair

The routing stage's own global route of the repaired database::

    Total wire overflow:   26006
    global route: slow setup_wns -394.3, setup_tns -6675.1, hold_wns 20.8, hold_tns 0.0 ps
    global route: fast setup_wns -41.3, setup_tns -63.8, hold_wns -0.8, hold_tns -1.6 ps

Against the regional-root tree's global route without repair (-523.3 ps, TNS -17,941 ps at SS; hold -123.6 ps at
FF), setup TNS fell to about a third and hold is met but for 0.8 ps; the new route detours other nets, so the
worst setup is still far off. The 2,397 hold buffers come on top of the tree stage's 3,260.

Detailed route
--------------

The routing stage (``make top-route TOP_ROUTE_ITERATIONS=20``, 8 threads) ran pin access and the global route of
the repaired database, then the detailed router to iteration 20 in 2 hours 1 minute (peak 26.9 GB; it shared the
machine with the lane's route for its first half hour), 669,225 um of wire, no antenna violation:

=========  =====================  ==========================
iteration  markers, this route    one register tree (before)
=========  =====================  ==========================
0          20,685                 20,335
1          3,120                  2,878
2          2,431                  1,984
3          145                    131
4          69                     67
5 to 7     34 to 31               4
8 to 20    8                      2
=========  =====================  ==========================

The 8 left all stand at the lanes' edges: metal spacing on M2 between u_lane1's west edge and ``net9768`` at
(71.27, 65.14) um; M6 shorts with VDD_LANE and with u_lane0's edge at (71.28, 115.3 to 115.5) um (``net5694``,
``net9846``); and ``amax_tx_valid`` shorted to VSS on M6 with a V6 cut-spacing marker at (72.9, 38.2) um, inside
u_lane1's outline, where its route climbs to M7 over the lane. The top's wires reach the lanes' boundaries on M2
and M6 where the lanes' supply pins and obstructions stand; a routing keep-out a few tracks wide along each lane's
edge on M2 to M6 is the likely fix, and is not in this run.

ECO stage
---------

Extraction of the routed database, in both ECO runs (make top-eco on copies; 8 threads)::

    eco before repair: slow setup_wns -541.8, setup_tns -27463.0, hold_wns 14.2, hold_tns 0.0 ps
    eco before repair: fast setup_wns -137.4, setup_tns -646.8, hold_wns -2.1, hold_tns -8.4 ps
    eco: found setup, 345, hold, 7, slew, 1147, capacitance, 13

Against the route of the single register tree (are_top_route_gap: hold -222.8 ps at FF on 1,053 endpoints, 1,477
slew misses), hold is met but for 2.1 ps on 7 endpoints and slew misses fell by a fifth; setup is as far off as
before (-541.8 against -568.5 ps at SS), since its paths cross the south strip.

* Without repair (``make top-final TOP_ECO_REPAIR=0`` in build/top_norepair3): fill, netlist, SPEF of each corner
  and the GDS merged with the lane's in 12 minutes. This is the database that sign-off ran on below.
* With repair (``make top-final``, the incremental mode, in build/top): the setup repair ended on
  ``RSZ-0062 Unable to repair all setup violations``, the hold repair inserted 392 buffers, and the repairs changed
  2,103 nets, which the detailed router then took up with the whole design's track assignment.
  The run was stopped after 2 hours, still in the detailed router, before it wrote a database, so the
  incremental repair is still untested through routing on the top.

Sign-off
--------

``signoff run signoff/are_top.toml -j 6 --record`` on build/top_norepair3 (run ``top_rec3``, from a worktree of
37969b5, 85 minutes)::

    SIGNOFF FAIL are_top (not signed off): 21 passed; failed: ir, lvs, clocks, levels; open: routing, drc, slack, electrical

* slack: setup -541.8 ps at SS (339 of 21,032 endpoints), -137.4 ps at FF; output setup -264.6 ps at SS
  (``amax_tx_data``, 6 of 370); hold -2.1 ps at FF (6 endpoints).
* electrical: 1,147 slew misses (worst 2.64 ns) and 13 capacitance misses (124.5 fF) at SS.
* clocks: fails only because nothing fails under the pending row ``are_top:clocks``; the port registers' skew is
  within the limit, and the row is removed.
* lvs: 2 shorts (VDD_LANE to net5694 and net9846, VSS to amax_tx_valid); a pending row is added.
* routing: the 8 markers above; drc: 4 M6.AUX.3 at u_lane0's west edge and 1 V6.S.1-2-3 inside u_lane1.
* ir and levels: the lane's GDS had been written again (same content, new timestamp) after the lane's recorded
  run, so the run found no lane run that judged that GDS (levels) and gave each lane 0 W, and ir read no drop on
  VDD_LANE. The lane's sign-off was run again (SIGNOFF PASS, 27 passed, same figures), and ``--only ir`` with its
  own output folder then read VDD_LANE 2.43% and VSS 2.19% at u_lane3 (411.4, 54.1) um, VDD within 2%. The pending
  row ``are_top:ir`` stays. A full run with the renewed lane report has not been made.

runs/signoff.csv holds this run's top figures.

Bump offset, grid-only (ad hoc, not in the flow)
-------------------------------------------------

The bump array stands at 25 um from the die's corner on a 50 um pitch. Moving it, as the plan leaves free, was
judged with grid-only IR runs: a scratch copy of the power grid stage with the array moved by (dx, dy) and each pad
kept whole inside the L, then the grid-only analysis with each lane at 61.72 mW (its sign-off power), the macros
at their powers and the top's cells left out, one thread each, on this build's floorplan database:

==========  ====================  =====  ========  =====
dx, dy um   bumps VDD/LANE/VSS    VDD    VDD_LANE  VSS
==========  ====================  =====  ========  =====
0, 0        4 / 9 / 13            0.92%  2.26%     2.05%
12.5, 0     4 / 9 / 13            0.97%  2.27%     2.12%
25, 0       4 / 9 / 13            1.30%  1.84%     1.97%
37.5, 0     4 / 8 / 12            1.50%  2.49%     2.19%
40, 0       4 / 8 / 12            1.50%  2.45%     2.09%
25, -5      6 / 7 / 13            1.34%  2.20%     2.09%
25, -10     6 / 7 / 13            1.39%  2.39%     2.13%
0, -10      6 / 7 / 13            1.07%  3.28%     2.18%
0, 25       2 / 7 / 8             0.85%  2.39%     4.22%
25, 25      2 / 7 / 8             1.21%  1.89%     3.08%
==========  ====================  =====  ========  =====

The first row repeats the current array (2.26% and 2.05%, as the grid-only run of the last record). Moving the
array 25 um east takes VDD_LANE to 1.84% and VSS to 1.97% on the grid alone. Sign-off's run, with the cells'
power, read 2.43% and 2.19% where the grid alone read 2.26% and 2.05%; at the same ratio the moved array would
read about 1.98% and 2.1%, so VSS would still fail by a little. The grid-only VDD figure leaves out the top's cells,
which is where VDD failed before, so VDD is not judged here. The change needs the floorplan rebuilt and is not in
this run.
