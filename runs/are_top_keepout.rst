Top rebuilt with keep-outs at the lanes' edges and the bump array moved east
=============================================================================

Runs of 2026-12-24 (run ``are_top_keepout``), from the floorplan on, with the flow of commit 0833994: a routing
keep-out of 0.3 um on M2 to M6 along the lanes' west and east edges and along the north edges but u_lane1's (55
obstructions), against the markers that run top_rec3 left at the lanes' edges, and the bump array 25 um east with
each pad wholly on the die, against the drop at u_lane3. Both were first tried in trial p1
(runs/are_top_trials.rst), together with a placement change that was not kept. The build folder is build/top
(first built as build/top_k, 4 threads to the repair at global route, 8 in routing).

Floorplan and grid
------------------

The outline, the lanes and the macros are those of the lane-mouth floorplan. The bump array moved 25 um east keeps
4 VDD, 9 VDD_LANE and 13 VSS bumps. The grid-only drop script (``make top-ir``) now loads each lane with its
signed-off 61.72 mW instead of its sum macros' 14.4 mW, and read, with the top's cells left out:

==================  =====  ========  =====
bump array          VDD    VDD_LANE  VSS
==================  =====  ========  =====
as it stood         0.92%  2.26%     2.05%
25 um east          1.30%  1.84%     1.97%
==================  =====  ========  =====

Placement and clock tree
------------------------

The keep-outs are routing obstructions only, so placement came out as before (721 nets repaired, 723 slew and 4
capacitance misses before repair, the same counts as the placement of run are_top_route_repair). The tree stage
read::

    cts before repair: slow setup_wns -47.1, setup_tns -909.0, hold_wns -96.2, hold_tns -13655.1 ps
    cts: slow setup_wns 21.6, setup_tns 0.0, hold_wns 25.3, hold_tns 0.0 ps
    cts: fast setup_wns 254.3, setup_tns 0.0, hold_wns 13.6, hold_tns 0.0 ps

Repair at global route and the routing stage's global route
-----------------------------------------------------------

::

    Total wire overflow:   25335
    global route before repair: slow setup_wns -1068.0, setup_tns -21331.6, hold_wns 3.1, hold_tns 0.0 ps
    route repair: slew 784, capacitance 26 before repair
    global route after repair: slow setup_wns 20.2, setup_tns 0.0, hold_wns 22.5, hold_tns 0.0 ps
    global route after repair: fast setup_wns 228.8, setup_tns 0.0, hold_wns 15.0, hold_tns 0.0 ps
    route repair: slew 121, capacitance 0 after repair

The routing stage's own global route, against run are_top_route_repair (the flow before the keep-outs):

=================================  ===========  ==============
routing stage's global route       this run     are_top_route_repair
=================================  ===========  ==============
wire overflow                      25,687       26,006
setup WNS / TNS at SS              -397.2 / -1,763.9 ps  -394.3 / -6,675.1 ps
hold WNS at FF                     -0.9 ps      -0.8 ps
=================================  ===========  ==============

The worst path is the amax port's output again (``u_amax.amax_tx_data[11]`` to its pin, -397.2 ps).

Trial A: the amax port under u_lane1
------------------------------------

A second build from the same floorplan swapped the south edge's pin groups: APB, the power handshake and irq under
the west strip, the amax port under u_lane1 (x = 73 to 204 um), next to the amax reduction. It ran in parallel to
the routing stage's global route (build /var/cache/witherite-build/top_a, not kept)::

    global route before repair: slow setup_wns -383.1, setup_tns -6697.6, hold_wns 7.8, hold_tns 0.0 ps
    routing stage:       Total wire overflow:   28379
    global route: slow setup_wns -297.8, setup_tns -58745.7, hold_wns -61.1, hold_tns -1733.7 ps
    global route: fast setup_wns 35.6, setup_tns 0.0, hold_wns -91.8, hold_tns -8455.9 ps

The amax outputs no longer led, but the placement came out otherwise: the worst path ran from
``u_egress.fifo_select[5]`` to ``u_egress.head_word[56]``, setup TNS was 33 times that of the committed pins and
hold missed by 91.8 ps at FF into u_lane0. It was stopped before detailed routing, and the pins stay.

Detailed route
--------------

``make top-route TOP_ROUTE_ITERATIONS=20`` (8 threads) routed in 1 hour 51 minutes (peak 25.8 GB), 667,354 um of
wire, no antenna violation:

=========  ==========================  ==========================
iteration  markers, this run           are_top_route_repair
=========  ==========================  ==========================
0          19,473                      20,685
1          2,948                       3,120
2          2,039                       2,431
3          103                         145
4          39                          69
5 to 9     36 to 34                    34 to 8
last       33                          8
=========  ==========================  ==========================

The markers at u_lane0's west edge and the short of ``amax_tx_valid`` at (72.9, 38.2) um are gone, but all 33
left stand at u_lane1's west edge, x = 70.96 to 71.28 um, y = 35.5 to 72.5 um: 29 shorts, 3 metal spacing and 1 end-of-line spacing, on M2 to M6.
They come from a handful of top nets (``net6298``, ``net4831``, ``net3947`` and a few more) that run from the west
strip to the south strip through the 5.7 um gap between the east history column (x = 65.6 um) and u_lane1, and
climb to M7 there. Their via stacks stand in the new keep-out and their M6 landings reach into the lane, onto its
VSS strap at the edge. The keep-out took 0.3 um from that gap, which was already the narrowest way between the two
strips, so the router had less room there than before. The keep-out along u_lane1's west edge therefore works
against its aim. The next route should drop it there, and widen the gap or keep the west strip's southbound nets
off it, rather than keep a wider keep-out.

ECO stage and final views
-------------------------

``make top-final TOP_ECO_REPAIR=0 TOP_ROUTE_ITERATIONS=20`` extracted the route, filled it, and wrote the netlist,
the SPEF of each corner and the GDS merged with the lane's, in 12 minutes. The repair was left out, as in run
top_rec3, since the ECO stage's incremental repair has not yet run through the top's detailed router (run
are_top_eco3, stopped after 2 hours)::

    eco before repair: slow setup_wns -425.8, setup_tns -8184.5, hold_wns 20.5, hold_tns 0.0 ps
    eco before repair: fast setup_wns -193.2, setup_tns -277.0, hold_wns -3.9, hold_tns -11.7 ps
    eco: found setup, 97, hold, 7, slew, 1051, capacitance, 15

==============================  ===================  ===================
extracted, before any repair    this run             are_top_route_repair
==============================  ===================  ===================
setup WNS / TNS at SS           -425.8 / -8,184.5 ps  -541.8 / -27,463.0 ps
setup endpoints                 97                   345
setup WNS at FF                 -193.2 ps            -137.4 ps
hold WNS at FF                  -3.9 ps (7)          -2.1 ps (7)
slew / capacitance misses       1,051 / 15           1,147 / 13
==============================  ===================  ===================

The database was then moved to build/top (the earlier top to a folder of its own) and its stage digests written
again, and ``make top-sources`` wrote the IR feed points of the moved bumps into the sign-off configuration.

Trial F: the ingress registers in the channel, the BIST engine between the history columns
-------------------------------------------------------------------------------------------

The routed top of run top_rec3 was timed again ad hoc (its slow SPEF, the functional mode), which gave sign-off's
-541.8 ps and 345 failing endpoints from only 34 startpoints. Most ran inside units whose registers stood apart:

==============================  =========  ==========  ===========
start and end unit              endpoints  WNS ps      TNS ps
==============================  =========  ==========  ===========
u_ingress to u_ingress          240        -304.3      -13,019
u_egress to u_egress            53         -539.1      -7,075
u_scale to u_scale              33         -160.1      -3,662
u_mbist_ctrl to u_mbist_ctrl    5          -541.8      -1,907
==============================  =========  ==========  ===========

The ingress port and buffer registers stood north of u_lane1, while its control registers (``read_index``,
``stage_slot``) and half of ``stage_data`` stood in the south strip under u_lane2, so paths between registers 3 um
apart ran 1,046 um around u_lane1. The top BIST engine's registers stood near (247, 21) um, 200 um from the history
macros that it compares.

Trial F (patch kept as ``are_top_trial_f.diff``, not applied) held every ingress register south of the channel
(727) in the channel above u_lane1, spread along its rows in the order of their x, and the BIST engine's 97
registers between the history columns, through the timing-driven placement, on this run's floorplan. Two problems
came first: a fence region (``dbRegion`` INCLUSIVE) for the BIST engine made the global placer diverge
(``GPL-0302``, then ``GPL-0304`` at its first iteration), and with the registers moved after the wirelength placement,
``repair_design`` stayed at its first pass for 25 minutes, until a second wirelength placement around the held
registers ran ahead of it. Then::

    first route:                 Total wire overflow:   53178
    global route before repair:  slow setup_wns -748.4, setup_tns -480302.3, hold_wns -7.0 ps

against 25,335 and -1,068.0 / -21,331.6 ps for this run. The channel, 10.8 um tall, cannot take the ingress's
registers and the nets that they bring on top of u_lane0's buses. Rejected at global route; the repair ran, the
routing stage did not. The analysis still points at the ingress's split, and a place for it with room (the west
strip north of the history columns, or a taller channel) is left to the next floorplan.

Sign-off
--------

``signoff run signoff/are_top.toml -j 8 --record`` on this build (run ``top_rec4``, from a worktree of commit
4d3e4de with build/top, build/lane and the lane's sign-off report linked in, 65 minutes; excerpt in
``are_top_signoff_rec4.txt``)::

    SIGNOFF OPEN are_top (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical

Every open check has its row in signoff/pending, and none failed outright. The lane's report matched its GDS this
time, so levels passed and each lane drew its 61.72 mW (power 297.9 mW against 51.3 mW in run top_rec3).

=======================  ==============================  ==============================
check                    top_rec3 (are_top_route_repair)  top_rec4 (this run)
=======================  ==============================  ==============================
setup at SS              -541.8 ps, 339 endpoints        -400.6 ps, 116 endpoints
output setup at SS       -264.6 ps, 6 of 370             -422.4 ps, 4 of 370
setup at TT / FF         -137.4 ps at FF                 -142.4 ps at TT; output -189.8 ps at FF
hold at FF               -2.1 ps, 6 endpoints            -3.9 ps, 7 endpoints
slew / capacitance (SS)  1,147 / 13                      1,051 / 14
IR drop                  not judged (lanes at 0 W)       VSS 2.12%, VDD_LANE and VDD met
routing markers          8, at three lanes' edges        33, at u_lane1's west edge
LVS                      2 shorts                        1 short (VSS with 3 nets)
DRC                      5 markers                       4 (M6.AUX.3, u_lane1's west edge)
levels                   failed (lane report stale)      passed
=======================  ==============================  ==============================

The worst register path is now inside the egress (``u_egress.fifo_select[6]`` to ``u_egress.head_word[121]``), and
the amax port's outputs are the worst paths of all; both were named by the analysis above.

Own checks on this build
------------------------

``make flat-timing`` (both final netlists, each lane's SPEF by instance, every mode and corner) failed, as sign-off's
slack does: setup -400.6 ps at SS in func and mbist (TNS -11,573.5 ps), shift met; at FF setup -170.1 ps
(``amax_tx_data[11]``) and hold -14.1 ps on 52 endpoints, from the relay registers into u_lane1's accumulate
registers, a path that the lane's abstract hides and sign-off reads as -3.9 ps. ``make check-targets`` failed on the
top's free-area utilization alone (standard cells 36.5% of the free area, 47.8% with the macros, against 52% at
the start), as before. The netlist simulations (scan flush, memory BIST, reset, four-state power-off) were not run
again on this netlist.

What was not run
----------------

The ECO stage's repair and a route without the keep-out along u_lane1's west edge. ``make signoff`` was not run from
a clean checkout: the lane and the top each take about two hours of detailed routing, and the whole sequence does
not fit in one working session.
