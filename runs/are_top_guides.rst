Top routed on the repair stage's guides
========================================

Runs of 2026-12-24 (run ``are_top_guides``), from the floorplan on, with the flow of commit 152bcfb. The build folder
is build/top; the build of run are_top_keepout was kept aside for comparison. Four changes went in together:

* the routing keep-out along u_lane1's west edge is gone, since all 33 markers of run are_top_keepout stood in it;
* the M7 straps over u_lane2 and u_lane3 stand at half the pitch (2.7 um), against the VSS drop over the south arm;
* the repair at global route runs two rounds, each followed by an incremental global route of the nets that it
  changed, and the routing stage routes in detail on those guides instead of a global route of its own;
* repair sees 18 ps of hold uncertainty at the lanes' clock pins instead of 8 ps.

Power grid over the south arm
-----------------------------

The grid-only drop script (``make top-ir``, lanes at 61.72 mW) was run on the floorplan of run are_top_keepout with
one layer's resistance at a time cut a thousandfold, to find where VSS's 1.97% comes from. PSM draws a hardened
block's current from the middle and the ends of its supply pins, so the drop builds up in the metal that carries the
current there, mostly M8 (the VSS figure fell to 0.81% with M8 cut), M9 (1.07%) and M7 (1.28%). Each via layer took
less than 0.15%. u_lane2 read the most because its middle lies 25 um from the nearest bump column.

The top routes almost nothing on M7 over u_lane2 and u_lane3 (9 wires over u_lane2 and none over u_lane3 in run
are_top_keepout), so the straps there now stand at half the pitch. u_lane0 and u_lane1, which the top's nets cross
on M7, keep theirs. On the grid alone (ad hoc runs, 4 minutes each):

==========================  =====  ========  =====
M7 over u_lane2, u_lane3    VDD    VDD_LANE  VSS
==========================  =====  ========  =====
5.4 um (as before)          1.30%  1.84%     1.97%
2.7 um                      1.30%  1.79%     1.55%
1.8 um                      1.30%  1.77%     1.55%
==========================  =====  ========  =====

At 1.8 um one VDD_LANE strap fell into the channel between u_lane2 and u_lane3, so 2.7 um was taken. Both rails now
read their worst over u_lane0 and u_lane1.

Repair at global route and the routing stage's guides
-----------------------------------------------------

In run are_top_keepout the repair at global route took the setup WNS at SS from -1,068.0 ps to +20.2 ps on the
global route's parasitics, but the routing stage then routed globally again from scratch, and that route read
-397.2 ps: the three-dimensional router detoured other nets than before. Ad hoc runs on the clock tree database of
are_top_keepout compared the alternatives (build folders under the work area, not kept):

====================================================  ==============  ==========  =====
after the repair at global route                      setup WNS SS    TNS         slew
====================================================  ==============  ==========  =====
new global route from scratch (are_top_keepout)       -397.2 ps       -1,763.9    -
one round, repaired nets routed incrementally         -194.6 ps       -624.0      233
two rounds, each routed incrementally                 -269.9 ps       -700.4      150
====================================================  ==============  ==========  =====

The two-round run also had the lanes' hold uncertainty below. The second round removed most of the first one's slew
misses, but its incremental route left the same net as the
worst: ``net4899``, from ``place4903`` (BUFx5) at (136.0, 27.0) um to two gates near the west edge, 101.9 fF and
974.6 ps of wire in a path from ``u_egress.incoming_word[118]`` to ``u_egress.head_word[411]``. The incremental
router routes the changed nets without the other nets' usage, and repair on the placement estimate does not see
such a route. The stage keeps both rounds, for the slew.

A hold margin of 30 ps everywhere, against the 10 ps that the lane's timing model hides, asked for 11,036 hold
buffers, most of them on scan links, and stopped with RSZ-0060. The extra margin now stands only at the lanes' clock
pins, as 18 ps of hold uncertainty in the repair stage: the hold slack of u_lane1/acc_data[52] at FF went from
-41.78 to -51.78 ps before repair, so the 10 ps reach the lanes' inputs.

Placement, clock tree and repair at global route
------------------------------------------------

Placement and the clock tree came out as in run are_top_keepout, since the changes above touch neither (the same
utilization of 42.3% at the floorplan, and the same figures after the tree: +21.6 ps setup at SS, +13.6 ps hold at
FF). The repair stage, with both rounds::

    Total wire overflow:   25951
    global route before repair 1: slow setup_wns -389.0, setup_tns -11541.7, hold_wns -81.7, hold_tns -3071.7 ps
    route repair: slew 832, capacitance 25 before repair 1
    [INFO RSZ-0032] Inserted 1811 hold buffers.
    [INFO GRT-0009] rerouting 9247 nets.
    global route before repair 2: slow setup_wns -157.7, setup_tns -1059.0, hold_wns 5.9, hold_tns 0.0 ps
    route repair: slew 211, capacitance 0 before repair 2
    [INFO RSZ-0032] Inserted 111 hold buffers.
    [INFO GRT-0009] rerouting 777 nets.
    global route after repair: slow setup_wns 2.4, setup_tns 0.0, hold_wns 25.5, hold_tns 0.0 ps
    global route after repair: fast setup_wns 120.7, setup_tns 0.0, hold_wns 6.4, hold_tns 0.0 ps
    route repair: slew 107, capacitance 0 after repair

The first round's 1,811 hold buffers (387 without the lanes' uncertainty on the clock tree database of run
are_top_keepout) mostly sit on the relays' paths into the lanes. The routing stage read the same guides back from the
database (``estimate_parasitics -global_routing``) and gave +8.1 ps setup at SS, but -53.6 / -51.4 ps hold at SS and
FF at input ports such as ``in_data[152]``: the flow's constraints place the stream ports' input delays at the mean
clock arrival of the port registers as it stood when they were read, before the parasitics, and the tree reached
those registers 59.5 ps later. Sign-off sets the port budgets on the final database.

The grid-only drop script on this build's grid (``make top-ir``) read VDD 1.30%, VDD_LANE 1.79% and VSS 1.55%, as on
the trial grid.

Detailed route
--------------

``make top-route TOP_ROUTE_ITERATIONS=20`` (8 threads) routed on the repair stage's guides. The router's passes came
out far slower to converge than on the guides of a global route from scratch:

=========  =================  ===========================  =========================
iteration  markers, this run  markers, are_top_keepout     time, this run
=========  =================  ===========================  =========================
0          24,892             19,473                       28 min 39 s
1          5,778              2,948                        36 min 28 s
2          4,606              2,039                        19 min 52 s
3          1,664              103                          10 min 42 s
4          1,386              39                           9 min 54 s
5          1,176              36                           7 min 55 s
6          1,038              36                           5 min 59 s
7          847                34                           6 min 13 s
8          707                34                           7 min 18 s
9          637                34                           10 min 14 s
10         518                31                           12 min 22 s
11         482                31                           21 min 57 s
=========  =================  ===========================  =========================

The wire was shorter, 608,567 um after iteration 4 against 667,354 um at the end of run are_top_keepout, since the
guides no longer carried the second global route's detours. The markers stand mostly on M2 to M4 (after iteration 4,
1,386 markers: 146 shorts on M2, 126 on M4, 197 end-of-line keep-outs on M4). The incremental router appears to have
routed the 9,247 and 777 changed nets without the other nets' usage: on the trial database its congestion report
counted a demand of 5.7% of the resources with no overflow, about the changed nets' own wire, where the
three-dimensional router had reported 25,335 overflow. Their guides then run through gcells that were already full,
and the detailed router has to move them.

The passes grew slower as the markers fell (21 min 57 s for iteration 11). The route was stopped in iteration 12 of
20 when the working session ended, before it wrote a database, so build/top holds this run only up to the repair
stage (4_route_repair.odb with its guides).

What this leaves
----------------

* The route did not end, so its markers and its timing after extraction are unknown, and no sign-off ran on this
  build. Sign-off top_rec4 on run are_top_keepout stays the top's last recorded verdict.
* The repair stage's incremental route needs the other nets' usage: either the whole global route on the router whose
  incremental mode the repair uses, with the lanes' result nets over u_lane1 held to M7, or the changed nets' guides
  taken from a global route that sees every net.
* The VSS drop of the new grid is measured on the grid alone; the sign-off check, which adds the top's cells, has not
  run on it.
* The hold uncertainty at the lanes' clock pins is judged by flat timing and sign-off on a routed build only.
