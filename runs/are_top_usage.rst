Top routed incrementally against every net's usage
===================================================

Runs of 2026-12-25 (run ``are_top_usage``) on the clock tree database of run are_top_guides (build/top; floorplan,
grid, placement and tree unchanged since commit 152bcfb). The question was why detailed routing on the repair
stage's guides converged so slowly in run are_top_guides (482 markers after iteration 11 of 20, against 31 on the
guides of a global route from scratch), and how to give the repaired nets guides that detailed routing can follow.

Why the incremental route saw an empty die
------------------------------------------

``global_route`` sets its router from its own flags at every call, so in commit 152bcfb the repaired nets were
routed incrementally by the default router (FastRoute) inside the session of the three-dimensional router (CUGR).
FastRoute's incremental mode starts from its own routes, and CUGR's routes never reach it: its congestion report
counted 5.7% demand and no overflow, and the wire length fell from 768,861 to 710,279 um as the 9,247 rerouted nets
took straight paths through full gcells. Two ad hoc checks (2026-12-25, build folders under the work area):

* ``-use_cugr`` on both incremental calls, with every net whose pins changed named to CUGR
  (``grt::update_cugr_net``, 7,803 nets in round 1): the stage's figures came out identical to run are_top_guides
  (-157.7 ps before round 2, +2.4 ps after), and a script that compared each net's guides between the two databases
  found all 55,124 nets the same. The installed build routes the incremental nets on FastRoute either way.
* In a fresh session that reads a database with guides, starting the incremental mode and then reading the guides
  (the first ``estimate_parasitics -global_routing`` does) loads every net's route into FastRoute as usage. On the
  guides of run are_top_guides, one moved cell's incremental route then reported 27.8% demand and 66,768 overflow
  (FastRoute's own count of CUGR's routes against its capacity model, with the flow's reserve).

The flow now has a global route stage of its own (flow/top/groute_stage.tcl: pin access and CUGR, writing
4_groute.odb with its guides), and the repair stage runs in the next session on those guides.

FastRoute's three-dimensional stage
-----------------------------------

FastRoute's last stage (``mazeRouteMSMDOrder3D``) runs when the two-dimensional route ends without overflow and
follows only edges below capacity; where a net finds none it stops the session with GRT-0183 (heap underflow). With
CUGR's routes loaded as usage, it stopped so in round 1 of the repair stage on this build, on a different net for
each capacity (ad hoc, same database, 4 threads each):

=====================================  ====================================================
capacity in the repair session          round 1's incremental route (7,653 nets)
=====================================  ====================================================
the global route's reserve              GRT-0183 on net8341
full track count                        GRT-0183 on net12014 (the flow's own first run)
1.5 times                               GRT-0183 on net10309
twice                                   ran through: 14.4% demand, 38,558 overflow
=====================================  ====================================================

On the guides of run are_top_guides, the reserve stopped on net9406 (two hold buffers at the die's south edge) and
the full track count ran through. The stage now sets twice the track count (``set_layer_adjustment {M2-M7 -1.0}``)
in its own session only; the global route stage keeps the reserve. The changed nets still pay for congestion, since
they are routed against every other net's route. The 38,558 overflow is FastRoute's count of CUGR's routes, many
where FastRoute's model blocks the lanes' and macros' tracks that CUGR uses.

A timing-driven global route from scratch was tried as the alternative (ad hoc, on the repaired database of run
are_top_guides, pin access and ``global_route -use_cugr -critical_nets_percentage 10``): -368.1 ps setup at SS,
against +8.1 ps on the guides it replaced, 27,892 overflow and 783,417 um. CUGR's preference for critical nets does
not keep their routes, so that path was left.

Global route and repair
-----------------------

Global route stage (4 threads): 25,951 overflow and 768,861 um, as in run are_top_guides. The repair stage's
database is the run at twice the capacity above (its script is the committed one; only its build folder was another,
and the database was copied into build/top with its log)::

    global route before repair 1: slow setup_wns -345.9, setup_tns -9167.0, hold_wns -96.1, hold_tns -6429.8 ps
    route repair: slew 638, capacitance 19 before repair 1
    [INFO RSZ-0038] Inserted 245 buffers in 330 nets.
    [INFO RSZ-0032] Inserted 1226 hold buffers.
    global route after repair 1: slow setup_wns 22.7, setup_tns 0.0, hold_wns 33.3, hold_tns 0.0 ps
    [INFO GRT-0009] rerouting 7653 nets.
    Total          9474042       1361328           14.37%            17 / 14 / 38558
    global route before repair 2: slow setup_wns -36.6, setup_tns -386.7, hold_wns -47.2, hold_tns -1311.3 ps
    [INFO RSZ-0032] Inserted 6 hold buffers.
    global route after repair 2: slow setup_wns 26.3, setup_tns 0.0, hold_wns 33.3, hold_tns 0.0 ps
    [INFO GRT-0009] rerouting 337 nets.
    global route after repair: slow setup_wns 10.5, setup_tns 0.0, hold_wns -47.2, hold_tns -1311.3 ps
    global route after repair: fast setup_wns 121.0, setup_tns 0.0, hold_wns -47.7, hold_tns -1682.0 ps
    route repair: slew 122, capacitance 0 after repair

Before round 2 the incremental route read -36.6 ps, where the usage-blind route of run are_top_guides read -157.7
ps. The hold misses after the route are at the stream input ports (``in_data[174]`` to
``u_ingress.port_data[174]``, -47.67 ps at FF): the flow's constraints set those ports' input delays from the clock
arrival as it stood when they were read (284.3 ps, against 339.5 ps at the register), as in run are_top_guides;
sign-off sets the port budgets on the final database.

Detailed route on these guides (stopped)
----------------------------------------

``make top-route TOP_ROUTE_ITERATIONS=20`` (8 threads) on the repair stage's guides came out worse than on the
usage-blind guides of run are_top_guides:

=========  ==================================  ====================  ====================
iteration  this run                            are_top_guides        are_top_keepout
=========  ==================================  ====================  ====================
0          37,957 (28 min 13 s)                24,892                19,473
1          26,715 at 50% (18 min 43 s in)      5,778                 2,948
=========  ==================================  ====================  ====================

After iteration 0 the markers were mostly shorts (5,050 on M2, 2,332 on M4, 1,854 on M3) and end-of-line keep-outs
(4,495 on M2). The route was stopped there. A script that compared each net's guides with those of the global route
stage found 40,901 nets the same, 11,619 changed and 3,114 new, so the unchanged nets kept CUGR's guides and the
markers come from the changed nets' guides: FastRoute at twice the capacity routes them through gcells that are full
by the true count. Why these guides route worse than the usage-blind ones was not found.

The routing stage now routes the repaired netlist globally again on the three-dimensional router (commit e2ebaeb),
as in run are_top_keepout, whose detailed route converged; the repair's timing gain at global route is then given up
to that route's detours until the repair's own routes can be kept.
