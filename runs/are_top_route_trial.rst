Top clock tree and routing trials
=================================

Runs ``are_top_cts_trial`` (build/top_flow, the placement of RTL 79039a2), ``are_top_cts_inbuf`` (build/top2, the
placement ``are_top_place_inbuf`` of the frozen RTL 4d5b404) and their routing stages, on 2026-12-23.

Clock tree
----------

``make top-cts`` builds the register tree with BUFx12 cells on M5 wire estimates, holds the history and scale
macros' clock pins out of the tree and hangs them on it afterwards, and keeps the lanes' clock pins, behind their
clock gates, on the tree. Each lane's clock gate stands beside the lane's clock pin. The stage compares each lane's
registers (its clock pin's arrival plus the 150.5 ps of its Liberty's clock tree paths at SS) with the mean arrival at
the top's registers; the builder put the four gates on a tree of their own, and the lanes came out within +56 to -4 ps
of that mean (build/top2), so no gate was moved.

On ``are_top_place_inbuf`` the stage took 20 minutes (4 threads) and left, after its repair at both corners:

=====  =========  ==========  =========
corner  setup WNS  setup TNS   hold WNS
=====  =========  ==========  =========
SS      -249.1 ps  -2,862 ps   +19.2 ps
FF      +91.5 ps   0           +11.7 ps
=====  =========  ==========  =========

Routing stops in pin access
---------------------------

Both routing stages stopped in pin access before global routing::

  [ERROR DRT-0073] No access point for u_scale.u_scale.u_macro/rd_out[0] (fakeram7_256x32).

The first trial had the scale macro half a pitch off the tracks; on the corrected floorplan (all 75 of its pins on
M4 and M5 tracks) the error stayed, and moving the macro by one or two track pitches on a copy of the database changed
nothing. The cause is the macro's view: ``rd_out[0]`` is a 24 x 24 nm M4 square at (0, 0.048), and the ``VSS`` strip
on M4 starts 24 nm beside it at x = 0.048. Upright, the pin is reached by an M4 wire leaving the macro's edge along the
track. The floorplan turns the macro on its side (R90) to lay it across the channel between the history columns,
and then the M4 track runs along the macro's edge inside its obstruction, so the only way out is a via, whose M4
enclosure breaks the spacing to the ``VSS`` strip. Every turned orientation has the same neighbours, so only an
upright scale macro can be routed. ``rd_out[0]`` is scale bit 0, which the design reads.

The floorplan therefore needs a slot of at least 8.36 x 42 um with routing room on the pin side, for the macro
upright. None exists in the current west strip: the two history columns take 168 um of its 183.6 um, and their pins
span their whole height, so the channel between them cannot give up length. The next floorplan widens the west strip
by a column for the scale macro (about 9.5 um with its halo), which was not built in this iteration.

Global route
------------

Global routing was run apart from the routing stage, on the clock tree database of ``are_top_cts_inbuf``
(``global_route -allow_congestion -congestion_iterations 20 -verbose``, 0.25 adjustment on M2 to M7, 4 threads,
build/exp/grt). Its 20 rounds of overflow removal left overflow, so it dropped the root clock net's wiring rule
(``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_0_clk``) and began another 20 rounds. It was stopped in
the twelfth of those, after 29 minutes, to free the cores; it printed no overflow figure before it stopped. The
placement for wirelength of the day before read 80,909 overflow after 3 rounds, worst on M3 (39,388) and M2, and its
congestion report named the history columns' read and write data and the stream ports crossing the west strip. The
congestion of the current placement was not measured.

Not run
-------

Detailed routing, the ECO stage, extraction, GDS and the top's sign-off run: none could start while one macro pin
has no access point.
