Top rebuilt from a clean build folder
=====================================

Runs of 2026-12-23 from an empty ``build/``: the lane from synthesis to its views (``make lane-views``, run
``are_lane_rebuild``) and the top from synthesis through detailed routing (``make top-cts``, ``make top-route
TOP_ROUTE_ITERATIONS=20``, run ``are_top_route_gap``, commit 3789882), with 4 threads to the clock tree and 8 in
routing.

Lane
----

The lane was built again from synthesis with the flow of the earlier record. Its ECO stage found 29 slew misses and
repaired them, and its sign-off run (``signoff run signoff/are_lane.toml -j 4 --record``) ended::

    SIGNOFF PASS are_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the same figures as run ``are_lane_eco_reroute`` (setup +184.0 ps, hold +14.6 ps, 61.721 mW, 22,622 cells after
synthesis), so the recorded row in runs/signoff.csv did not change.

The ECO stage then changed (commit 2213474) to route only the nets that its repairs change. On a copy of the same
lane with the new stage (a worktree of 2213474, the stages before the ECO taken over from this build), its 29 slew
repairs changed 52 nets, which routed to 0 markers in 18 minutes on 8 threads, and sign-off read::

    SIGNOFF PASS are_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +178.7 ps and hold +14.9 ps. That run was not recorded, and the top below reads the views of the lane
built before the change; the values of its timing models differ from the new ones by up to 3.5 ps at the slow
corner and 9.8 ps at the fast one.

Floorplan and bumps
-------------------

Two changes against the lane-mouth route (``are_top_route_mouth``):

* The two history macros of a column stand 0.576 um apart (12 M4 tracks). Abutted, the router had left an M4
  spacing marker at their seam in each column through its last nine iterations.
* The power bump of the south strip nearest the south arm's centre, at (325, 25) um, stays on VDD. With all three on
  VDD_LANE, VDD read 3.97% at (365.5, 30.0) um in run ``top7_partial``. The bumps are now 4 on VDD, 9 on VDD_LANE
  and 13 on VSS.

A grid-only IR run with the lanes at 61.72 mW and the macros at their powers (ad hoc, on a floorplan with the placed
lane's views) read:

============  ===================  ===================
rail          bumps of dc5952f     bumps of 3789882
============  ===================  ===================
VDD_LANE      2.09%                2.26% (u_lane3)
VSS           2.05%                2.06%
VDD           0.92%                0.92% (macros only)
============  ===================  ===================

The VDD figure leaves the top's cells out, which is where VDD failed, so only sign-off's run on the routed
database judges the change on VDD.

Clock tree
----------

::

    cts: slow setup_wns 20.2, setup_tns 0.0, hold_wns 21.6, hold_tns 0.0 ps
    cts: fast setup_wns 242.4, setup_tns 0.0, hold_wns 12.7, hold_tns 0.0 ps

Hold repair met at both corners this time, with 4,802 hold buffers (183 on the lane-mouth tree, which stopped on
RSZ-0064). The last endpoints it worked on were scan-in pins of the port band
(``u_ingress.port_data[138]$_DFF_P_/SI``); the scan enable is free in the flow, so shift paths are repaired too.

Global route and its clock wires
--------------------------------

::

    Total wire overflow:   25011
    global route: slow setup_wns -364.5, setup_tns -10720.4, hold_wns -155.9, hold_tns -27003.9 ps
    global route: fast setup_wns -116.8, setup_tns -116.8, hold_wns -176.6, hold_tns -59122.0 ps

Hold went from +12.7 ps after the tree to -176.6 ps at FF on the global route. The worst hold path runs from
``u_ingress.acc_data[58]`` (clock 352.0 ps at FF) to ``u_ingress.stage_data[315]`` (clock 612.3 ps). The same global
route, repeated ad hoc on a copy of the tree database with its guides written out, gives the cause:

* At SS the registers' clock arrivals spread from 233 to 863 ps (mean 596 ps, 95th percentile 717 ps), and 323
  registers arrive after 800 ps: 293 in ``u_ingress`` (``port_data``, ``buffer_data``, ``stage_data``, ``acc_data``),
  14 in ``u_scale`` and the relay registers.
* They hang from one branch. The register tree's root stands at the lanes' corner, (203.8, 104.2) um, the centre of
  the sinks' bounding box, and the branch to the north of the west strip leaves it west through the channel above
  u_lane1. Its net ``clknet_6_23__leaf_clk_regs`` has two pins 110.4 um apart and a guide of 421.2 um, 3.8 times
  its length, since the channel's M4 and M6 carry u_lane0's buses. The repeater below it, ``wire6331``, drives 13
  leaf buffers over about 90 um.
* Other long tree nets do the same: ``clknet_6_3__leaf_clk_regs`` (112.9 um, guide 269.0 um, from the channel down
  across u_lane1 to the south strip), ``clknet_6_25__leaf_clk_regs`` (104.6 um, 264.9 um) and the clock gates'
  net ``net6320`` (131.6 um, 266.2 um).

These detours also set the port registers' skew, since the ingress port registers sit at the end of that branch.
The tree needs a root in the west strip, where most sinks lie, with the channel's and south strip's sinks on a tree
of their own that meets it at the clock port, balanced by delay at the shorter root; the tree stage does not do
that yet.

Port-register balancing tried on the tree database
--------------------------------------------------

An ad hoc balancing step (not landed) found sign-off's 812 port registers (293 ``u_egress.out_word``, 256
``u_ingress.port_data``, 211 in ``u_amax``, 52 others), put a delay buffer on each early register's leaf, and tried
to move late ones a tree level up. On the tree database with placement parasitics:

======  =======================  ====================
corner  over 58.8 ps, before     over 58.8 ps, after
======  =======================  ====================
slow    139 (worst 75.7 ps)      41 (worst 70.9 ps)
fast    95 (worst 64.9 ps)       41 (worst 62.5 ps)
======  =======================  ====================

The 41 left are ``u_ingress.port_data`` flops on six leaves under ``wire6331``. Moving them up loads that repeater's
net and delays every leaf on it, so each move was undone. The 17 delay buffers also took hold from +12.7 to -10.3 ps
at FF. Since the routed tree spreads those registers over hundreds of picoseconds, the step was left out of the ECO
stage.

Detailed route
--------------

The detailed router ran to iteration 20, the last that ``TOP_ROUTE_ITERATIONS=20`` allows (18 iterations ran; it
skips some numbers), in 1 hour 38 minutes on 8
threads (peak 26.7 GB), and wrote build/top/5_route.odb with 674,183 um of wire. Antenna checks found no violation.

=========  ==========  ==========================
iteration  markers     lane-mouth route (before)
=========  ==========  ==========================
0          20,335      19,966
1          2,878       2,680
2          1,984       2,059
3          131         154
4          67          91
5 to 10    4           66 to 6
11 to 20   2           6 to 5
=========  ==========  ==========================

No marker is left at the history columns' seams. The two left are metal spacing against u_lane1's west edge, on M2
and M6 at (71.27, 37.71) um, between the lane's obstruction and the top's nets ``net5721`` and ``net5688``.

ECO stage
---------

Both ECO modes ran on copies of the routed database. Extraction found::

    eco before repair: slow setup_wns -568.5, setup_tns -31085.7, hold_wns -210.1, hold_tns -32078.8 ps
    eco before repair: fast setup_wns -106.0, setup_tns -558.5, hold_wns -222.8, hold_tns -61223.7 ps
    eco: found setup, 429, hold, 1053, slew, 1477, capacitance, 62

Without repair (``make top-final TOP_ECO_REPAIR=0`` in build/top_norepair) the stage filled the rows and the final
stage wrote the netlist, the SPEF of each corner and a GDS merged with the lane's in about 14 minutes.

With repair (``make top-final``, the incremental mode of commit 2213474, build/top) the setup repair took the slow
corner from -568.5 to -291.0 ps (``RSZ-0062 Unable to repair all setup violations``, 428 cells resized, 450
buffers in 621 nets). The hold repair then found 2,234 endpoints, inserted 8,138 hold buffers (1.1% of area) and
stood at -14.7 ps, TNS -419.3 ps, from its iteration 3,880 on. It was stopped after 49 minutes, before any
legalization or routing, since the session could not hold the route that would follow; no database was written.
The incremental route is therefore still untested on the top. The hold buffers answer clock skew that the
regional roots below remove at the source.

Partial sign-off
----------------

``signoff run signoff/are_top.toml -j 6 --only placement,grid,parasitics,slack,clocks,electrical,ir,routing,lvs,macros``
on build/top_norepair (run ``top_gap_partial``, from a worktree of 2213474 whose IR feed points were written again
from this database: 4 VDD bumps with 72 points, 9 VDD_LANE with 158, 13 VSS with 222), 28 minutes::

    SIGNOFF FAIL are_top (not signed off): 4 passed; failed: lvs; open: routing, ir, slack, clocks, electrical

===================  ================================  ================================
item                 lane-mouth route (top7_partial)   this route (top_gap_partial)
===================  ================================  ================================
setup, SS            -520.7 ps, 219 endpoints          -568.5 ps, 309 endpoints
setup, FF            -92.1 ps                          -101.8 ps
output setup, SS     -                                 -32.5 ps (3 of 370)
hold, FF             -196.9 ps, 1,268 endpoints        -222.8 ps, 1,038 endpoints
slew misses, SS      1,557 (worst 2.44 ns)             1,456 (worst 2.30 ns)
capacitance, SS      -                                 61 (worst 125.9 fF)
port register skew   232.6 ps, 180 of 812 over         295.9 ps, 298 of 812 over
IR drop VDD_LANE     2.23%                             2.43% at u_lane3
IR drop VSS          2.19%                             2.19% at u_lane3
IR drop VDD          3.97% at (365.5, 30.0) um         2.02% at (204.2, 104.0) um
routing              5 metal spacing markers           2 metal spacing markers
LVS                  clean                             clean
===================  ================================  ================================

The LVS check fails only because the pending row ``are_top:lvs`` has nothing left under it; the row is removed.
Placement, grid, parasitics and macros pass. DRC was not run. The latest port register is
``u_ingress.port_data[126]`` at 832 ps against a mean of 536 ps at SS, at the end of the branch through the
channel. The VDD bump at the south arm's centre took VDD from 3.97% to 2.02%, and VDD_LANE rose from 2.23% to
2.43%, as the grid-only run foretold. The figures: ``die_area_um2`` 88,935, cell area 7,840.5 um2, wire
674,180 um.

``make flat-timing`` on the same netlists (from the worktree) failed on slack in all six sessions, as sign-off did:
setup -568.5 ps at SS and -113.9 ps at FF in func and mbist (sign-off reads -101.8 ps at FF), hold -210.1 ps at SS
and -222.8 ps at FF in every mode. The other own checks were not run on this netlist.

Clock tree with regional roots, judged at global route
------------------------------------------------------

Commit 435ea08: the tree stage splits the clock port's sinks into three register regions, each with a root
buffer of its own on the sink nearest its centroid: the west strip (x < 71 um, 3,493 registers), the channel above
u_lane1 (y >= 103.7 um, 859) and the south strip (5,609). The lanes' clock gates get a fourth root. The tree builder
builds only those nets (``-clk_nets``, with pclk's), so the port's net is left to the long-wire repair and its wire
to the west root stays in the strips. After the trees are built, each root but the latest takes buffers ahead of it,
one at a time, as long as that brings its registers' mean arrival nearer the latest root's (26 buffers in all). The
lane's flow sets no region, so its tree is built as before.

The stage was run on a copy of this run's placement (ad hoc, 4 threads, 10 minutes) and judged by the same global
route as above (``global_route -use_cugr``, arrivals at SS with global-route parasitics):

====================================  ======================  ======================
item                                  one register tree       regional roots
====================================  ======================  ======================
wire overflow                         25,011                  24,125
slow setup WNS / TNS                  -364.5 / -10,720 ps     -523.3 / -17,941 ps
slow hold WNS / TNS                   -155.9 / -27,004 ps     -102.9 / -5,163 ps
fast setup WNS / TNS                  -116.8 / -117 ps        -281.6 / -993 ps
fast hold WNS / TNS                   -176.6 / -59,122 ps     -123.6 / -14,290 ps
clk registers' arrival, min to max    512.0 to 863.4 ps       522.6 to 567.3 ps
mean, 95th percentile                 597.6, 716.9 ps         542.3, 561.5 ps
clock nets spanning 100 um or more    31                      5
hold buffers at the tree stage        4,802                   3,260
tree stage after repair, SS / FF      +20.2 / +242.4 setup,   +20.8 / +255.4 setup,
                                      +21.6 / +12.7 hold      +22.8 / +13.6 hold
====================================  ======================  ======================

No ``u_ingress.port_data`` or ``u_egress.out_word`` register lies more than 58.8 ps from the clk registers' mean at
SS (194 and 86 did). Hold misses are left only at the lanes' inputs (u_lane1 98 endpoints, u_lane0 69, u_lane3 53,
u_lane2 39): u_lane0 and u_lane1 are clocked 61 and 73 ps after the mean, and the lanes' gate root still reaches
the lanes' corner over a net of 166 um span with a 335 um guide. Setup is worse. Its worst path ends at the output
``amax_tx_data[26]``, whose last net loads 106.5 fF and takes 1,029 ps on a detoured data route, and the 219 failing
endpoints lie mostly in ``u_amax.pending_amax``, ``u_scale.group_max_q`` and ``amax_tx_data``; which data routes the
new clock wiring displaced was not found. The split was not routed in detail, and no sign-off has run on it.
