Top on the lane-mouth floorplan
===============================

Runs of 2026-12-23 on the frozen RTL's netlist of build/top5: ``are_top_place_mouth`` (build/top6, commit
dc5952f's floorplan, the old mesh), ``are_top_cts_mouth`` and ``are_top_route_mouth`` (build/top7, commit dc5952f,
``make top-place``, ``make top-cts``, ``make top-route TOP_ROUTE_ITERATIONS=20``; 4 threads to the clock tree, 8 in
routing).

Cause
-----

The first routing pass (``are_top_route_first``) left its markers where the nets that cross the history columns on M6
come down to the rows. Binned by 20 um, 1,163 of the 5,583 markers lay at x = 60 to 80 um and y = 100 to 120 um, 606
of them in x = 65 to 67 um, the 1.3 um between the east history column and the lanes, at the channel's mouth; 548
lay at x = 198 to 200 um, y = 102 um, where the channel met the channel between u_lane1 and u_lane2 at a corner of
about 1 um; and 1,300 more lay in the corridor's east end. The nets there were the history macros' read data,
``acc_data`` and ``relay_acc_data``. The placed netlist has about 410 nets between the channel and the west strip,
and about 800 between the west strip and the south strip.

Fix
---

* A lane mouth of rows, 5.66 um wide, between the east history column and the lanes (the west strip grows from
  65.664 to 69.984 um).
* The upper arm of the L reaches east to u_lane2's west edge, so that the channel above u_lane1 opens into the
  channel between u_lane1 and u_lane2 along its width.

The die becomes 478.764 x 185.760 um, with the notch at (209.304, 103.680); L area 66,818 um2, free area
29,035 um2, utilization 42.3% at the floorplan.

Global route of the placement
-----------------------------

The same three-dimensional global route on each placement (ad hoc judge script, ``global_route -use_cugr``,
ideal clocks, 0.25 adjustment on M2 to M4 and 0.05 on M5 to M7):

===========================  ==============  ==============  ============
placement                    wire overflow   SS setup WNS    FF setup WNS
===========================  ==============  ==============  ============
are_top_place_corridor       31,351          -1,033.4 ps     -300.6 ps
are_top_place_mouth          22,407          -296.6 ps       -149.3 ps
===========================  ==============  ==============  ============

Clock tree
----------

``make top-cts`` on build/top7 (the new mesh leaves the placement as it was: the legalized HPWL is 466,923.7 um in
both)::

    cts: slow setup_wns 23.2, setup_tns 0.0, hold_wns 1.9, hold_tns 0.0 ps
    cts: fast setup_wns 228.9, setup_tns 0.0, hold_wns -62.5, hold_tns -1037.2 ps

Hold repair stopped with RSZ-0064 after 183 buffers, on ``u_egress.out_valid`` (-73.4 ps in its own count). The
lanes' registers arrive 26.8 to 97.6 ps after the mean of the top's registers (56.1 to -15.5 ps on the corridor
floorplan).

The clock arrivals of the tree database, read with sign-off's own measure (``::clock_arrival::latencies``, placement
parasitics, slow corner, ad hoc), spread from 476 to 615 ps over the top's 9,961 registers, mean 514 ps. The port
registers share that spread: ``u_ingress.port_data`` 479 to 543 ps, ``u_egress.out_word`` 499 to 615 ps (mean 546),
``u_amax.amax_tx_data`` 495 to 505 ps. Their arrival must lie within 58.8 ps of their mean, so the tree misses the
clocks check before routing adds its own spread (224.8 ps on the first route). The next tree needs the port band's
registers on a balanced branch of their own.

Routing
-------

A repair on the three-dimensional router's routes before detailed routing (commit d6b74c5) stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold7701/Y' and net 'net7697' at grid
    (194655, 11685): found route to 1 pins, expected 2

and was reverted (commit aa57e6e). The global route of the clock tree database then read 25,746 wire overflow
(37,431 on the corridor floorplan) and::

    global route before repair: slow setup_wns -356.7, setup_tns -6212.6, hold_wns -181.0, hold_tns -29272.1 ps
    global route before repair: fast setup_wns 12.5, setup_tns 0.0, hold_wns -190.6, hold_tns -91157.3 ps

The detailed router ran all 21 iterations that ``TOP_ROUTE_ITERATIONS=20`` allows, in 2 hours 2 minutes on 8 threads
(peak 25.7 GB), and wrote build/top7/5_route.odb with 668,206 um of wire:

=========  ==========  =========  ==========
iteration  markers     iteration  markers
=========  ==========  =========  ==========
0          19,966      5          66
1          2,680       6          28
2          2,059       7 to 8     19
3          154         9 to 11    9, 6, 6
4          91          12 to 20   5
=========  ==========  =========  ==========

On the corridor floorplan iteration 0 had left 28,769 and the pass of two iterations 5,583. The five markers left
are metal spacing: two on M4 where the two history macros of a column meet (x = 38.08 and 48.90 um, y = 99.55 um)
and three on M2 and M4 against u_lane0's and u_lane1's west edge (x = 71.28 um). check_antennas found no
violation.

ECO and GDS
-----------

``make top-final TOP_ECO_REPAIR=0`` (build/top7) filled the rows, extracted the route and wrote the netlist, the
SPEF of each corner and a GDS merged with the lane's in 8 minutes. The picture runs/are_top_route.png (since replaced by the route of are_top_route_gap)
(``make top-image-route``) shows its final DEF. On the extracted route::

    eco before repair: slow setup_wns -520.7, setup_tns -13446.1, hold_wns -161.7, hold_tns -14885.8 ps
    eco before repair: fast setup_wns -92.1, setup_tns -192.5, hold_wns -205.0, hold_tns -76136.0 ps
    eco: found setup, 203, hold, 1291, slew, 1603, capacitance, 55

against -2,157.3 ps and 1,079 setup endpoints on the corridor floorplan's route. No repair has run on it, since the
ECO stage's repair routes every signal net again (about two hours here). The IR feed points were written again from
this database (``make top-sources``): 3 bumps on VDD, 10 on VDD_LANE and 13 on VSS.

Partial sign-off
----------------

``signoff run signoff/are_top.toml --only placement,grid,parasitics,slack,clocks,electrical,ir,routing,lvs,macros``
on build/top7 (run ``top7_partial``, so no verdict) and ``make flat-timing`` on its netlist:

===================  ================================  ================================
item                 corridor route (are_top_rec)      lane-mouth route (top7_partial)
===================  ================================  ================================
setup, SS            -2,157 ps, 1,027 endpoints        -520.7 ps, 219 endpoints
setup, FF            -1,481 ps                         -92.1 ps
hold, FF             -222.3 ps, 1,526 endpoints        -196.9 ps, 1,268 endpoints
slew misses, SS      1,656 (worst 3.12 ns)             1,557 (worst 2.44 ns)
port register skew   224.8 ps, 612 of 812 over         232.6 ps, 180 of 812 over
IR drop VDD_LANE     4.48%                             2.23%
IR drop VSS          2.96%                             2.19%
IR drop VDD          2.80%                             3.97% at (365.5, 30.0) um
routing              1,135 shorts, 35 of 39 items      5 metal spacing markers, no short
LVS                  172 shorts                        clean
===================  ================================  ================================

Placement, grid, parasitics and macros pass. DRC was not run on this GDS. LVS reports only that the pending row ``are_top:lvs``, written for the
recorded run, has nothing left under it. The flat timing agrees on setup (-520.7 ps at SS, -92.1 ps at FF) and reads
hold -154.4 ps at SS and -196.9 ps at FF (shift mode).

The VDD drop moved to the south strip under u_lane3. With the power bumps of the south arm on VDD_LANE, the cells
there are fed over the mesh from the bump at (125, 25) um, so the next grid keeps a VDD bump under the south arm.
