Top routing, first pass
=======================

Runs on 2026-12-23 from the clock tree database of ``are_top_place_corridor`` (runs/are_top_place_corridor.rst),
frozen RTL 4d5b404, lane views from build/lane/views. Clock tree ``are_top_cts_corridor`` (build/top4), routing trials
``are_top_route_fastroute`` (build/top4, build/top5), ``are_top_route_cugr64`` and ``are_top_route_first`` (build/top5).

Clock tree
----------

``make top-cts`` (4 threads, 12 minutes). Each lane's registers (its clock pin's arrival plus the 154.3 ps of its
Liberty's clock paths) lie within +56.1 to -15.5 ps of the mean arrival at the top's registers, so no lane's clock
gate was moved. After the stage's repair at both corners:

=====  =========  ==========  =========
corner  setup WNS  setup TNS   hold WNS
=====  =========  ==========  =========
SS      +22.5 ps   0           +25.4 ps
FF      +215.7 ps  0           +12.7 ps
=====  =========  ==========  =========

Global route with the default router: stopped
---------------------------------------------

``are_top_route_fastroute`` (build/top4, commit 3091835, no ``-allow_congestion``, 50 rounds) was still removing
overflow after 41 rounds and 70 minutes, on one core, and was stopped; a copy with 8 rounds and
``-allow_congestion`` (build/top5) then began the rounds again for each clock net whose wiring rule it dropped
(GRT-0273, six nets in 30 minutes) and was stopped too. The guides of a single pass (build/exp/grt6, ad hoc) showed
the cause: each of ``u_lane0``'s result nets (``lane_res_data``) ran from the lane's M5 pin straight down over
``u_lane1`` on M5, which the lane blocks. The router assigns a whole straight run to one layer after routing in two
dimensions, where the sum of the layers had room, so its rounds could not move these runs to M7; they account for the
rows of gcells over ``u_lane1`` with capacity 0 and usage 1 in the congestion report (7,239 of them in the
placement's report, build/exp/grt5).

Global route with the three-dimensional router
----------------------------------------------

``global_route -use_cugr`` (commit 0bf655d, 0.25 adjustment on M2 to M4, 0.05 on M5 to M7) took 27 s and ran
``lane_res_data[29]`` over ``u_lane1`` on M7. It left 37,431 wire overflow in 21,616 nets, worst on M4. The stage
skips the repair at global route with this router. Timing on its routes (``estimate_parasitics -global_routing``):

=====  ===========  ===========  ==========
corner  setup WNS    setup TNS    hold WNS
=====  ===========  ===========  ==========
SS      -1,468.0 ps  -211,231 ps  -146.7 ps
FF      -870.4 ps    -21,435 ps   -179.5 ps
=====  ===========  ===========  ==========

The paths (build/exp/grt8, ad hoc) show detours: ``_29937_``, three pins within 70 x 1 um at y = 108 um in the west
strip, had 320 um of M4 and 210 um of M5 in its guides, and the AO21 driving it saw 98.4 fF (1,603 ps slew). Its
pins lie on both sides of the history columns, where M4 is blocked and M6 is the only horizontal layer across 44 um
of macros. The west strip's crossing is the top's binding routing resource.

Detailed route
--------------

``are_top_route_cugr64`` (64 iterations, 8 threads, 25 GB): iteration 0 took 36 minutes and left 28,769 markers
(shorts 5,779, eolKeepOut 8,237, recheck 7,864, metal spacing 2,641, cut spacing 2,615, end of line 1,131). It was
stopped in iteration 1, at 21,380 markers, since at that rate the run could not end within the session.

``are_top_route_first`` (``make top-route TOP_ROUTE_ITERATIONS=1``, build/top5): pin access, the same global route,
and the detailed router's iterations 0 and 1 (the option's count ran both) in 76 minutes on 8 threads. It wrote
build/top5/5_route.odb with 5,583 markers left (eolKeepOut 2,130, shorts 1,378, metal spacing 946, end of line
405, cut spacing 552, recheck 172) and 692,108 um of signal wire. No extraction, ECO, GDS or sign-off run of this
database ended in the session: ``make top-final TOP_ECO_REPAIR=0`` was started on it at the session's end and
did not finish. The top therefore has no GDS and no full sign-off verdict yet.

What the next pass needs
------------------------

The detours and markers sit where nets cross the history columns, which leave M6 as the only horizontal layer over
44 um of macros for the stream ports, the channel's datapath and the lanes' buses. More horizontal room across the
west strip is needed before the detailed route can converge: fewer M6 straps over the columns, or a floorplan in
which the ports' logic does not have to cross them.
