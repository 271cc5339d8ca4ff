Floorplan trial: u_lane1 raised above the south arm's lanes
============================================================

Run ``are_top_corner_trial`` of 2026-12-25: the top's flow of commit 6af7df2 with one change to the floorplan
(``runs/are_top_trial_corner.diff``, on branch ``fp-corner``, commit e6addad), from the synthesized netlist of run
are_top_reroute through the global route stage and the repair stage (``make .../4_route_repair.odb``, 4 threads),
then the routing stage's script up to its global route only (ad hoc copy of ``flow/top/route_stage.tcl`` without
detailed routing, 4 threads). Build folder outside the repository. Nothing was routed in detail and nothing was
signed off. The change is not on main.

Why
---

The routed top of run are_top_reroute (5_route.odb) was cut across the south strip at x = 75 um, its west end under
u_lane1 (``runs/probes/cut.py``)::

    cut x=75
      y   1- 11: M2   36/ 277  M4  178/ 208  M6  106/ 156
      y  11- 21: M2   32/ 277  M4  180/ 208  M6  103/ 156
      y  21- 31: M2   49/ 286  M4  179/ 214  M6  108/ 160
      y 102-113: M2  105/ 300  M4  206/ 225  M6  112/ 168

(routed wires crossing the cut against the layer's raw tracks in each band of y). M4 is at 86% of its tracks in the
strip and at 92% at the channel's west end (y 102 to 113 um); east of x = 250 um the strip's M4 is at most half
used. Over the history columns (cuts at x = 30 and 57 um) M6 carried 20 to 40% of its tracks, so the columns'
M6 is not the limit. A net from (136, 19.8) um to the port band at (4 to 11, 19.8) um, ``net4543``, ran 608.7 um: up
M7 over u_lane1, along the channel, up M5 to the die's north edge, west on M6 and down M7 in the port band. The
south strip was sized from the three lanes' ports alone (about 750 nets at 70% of M4 and M6, 30.24 um); under
u_lane1 it also carries the top's own nets between the west and south strips: 854 routed wires on M4 and M6 at the
cut, and 353 of the 849 nets between the two strips took detours of more than 50 um (``runs/probes/cross.py``).

Change
------

The strip under u_lane1 is sized for those 1,207 crossings at the strip's track use (47.52 um), and u_lane1 with
u_lane0 above it stands 17.28 um higher than u_lane2 and u_lane3, which keep 30.24 um. The history columns stay
flush with the core's top, so the corridor under them grows from 13.9 to 31.2 um. The notch's corner is unchanged::

    top: strip under u_lane1 47.52 um for 1207 crossings
    top: die L 0.000 0.000 478.764 0.000 478.764 103.680 209.304 103.680 209.304 203.040 0.000 203.040
    top: die 478.764 x 203.040 um, L area 70435 um2, free area 32652 um2, cells 6306 um2, macros 5969 um2, utilization 37.6%

The die grows by 209.3 x 17.28 um (3,617 um2); the free area's utilization at the floorplan falls from 42.3% to
37.6%, further from the specification's 52%.

Figures against run are_top_reroute
-----------------------------------

===========================================  =====================  =====================
                                              are_top_reroute        this trial
===========================================  =====================  =====================
grid-only IR (``make top-ir``), VDD          1.30%                  1.44%
VDD_LANE                                     1.79%                  1.91%
VSS                                          1.55%                  1.62%
clock tree, setup / hold at SS               +21.6 / +25.3 ps       +25.6 / +34.5 ps
clock tree, setup / hold at FF               +254.3 / +13.6 ps      +277.3 / +11.9 ps
global route stage, overflow                 25,951                 6,126
wire length                                  768,861 um             694,171 um
setup at SS (TNS)                            -389.0 ps (-11,541.7)  -372.7 ps (-28,738.5)
west-to-south nets with guides 50 um long    544 of 847 (74,050)    353 of 842 (34,610 um)
other nets so                                1,977 (211,120 um)     1,654 (196,882 um)
10 um tiles over 70% of M4's / M6's tracks   55 / 35                28 / 12
repair stage, setup at SS after round 1      +22.7 ps               +35.4 ps
after its last incremental route             +10.5 ps               -328.5 ps
routing stage's global route, overflow       27,545                 5,922
wire length                                  786,813 um             700,340 um
setup at SS (TNS)                            -240.2 ps (-7,413.6)   -1,079.8 ps (-112,304.7)
setup at FF                                  -18.4 ps               -316.1 ps
hold at SS / FF                              +22.1 / -56.4 ps       -96.8 / -111.8 ps
input port buffers' nets 50 um long          5 of 372               29 of 372
===========================================  =====================  =====================

The guide counts come from ``runs/probes/gx.py``, ``hot.py`` and ``inp.py`` (each guide box counted by its longer
side; the are_top_reroute column of the routing stage reads the guides kept in its 5_route.odb).

The corner is relieved: overflow falls by three quarters, and the guides between the two strips detour half as
much. The routing stage's global route from scratch is nevertheless far worse in timing. Its worst paths:

* ``u_scale.drain_start_set`` to the scale macro's ``wd_in[4]``, -1,079.8 ps: an AO21x1 drives 92.5 fF of wire
  (1,499 ps of slew) towards the macro at the west strip's north end;
* the ingress port registers, ``u_ingress.port_data[220]`` -717.0 ps, ``[214]`` -560.8 ps, ``[232]`` -556.4 ps,
  ``[238]`` -463.5 ps: each input port's buffer at its pin drives the net to the register across the west strip.
  Already in the repair stage, ``net154`` from ``input155`` at (1.2, 179.3) um to ``wire5745`` at (89.1, 129.1) um in
  the channel had 644.7 um of guide for 137.8 um of half perimeter.

The hottest tiles have moved from the corner to the channel's west end (x 70 to 80 um, y 120 to 130 um: M4 at
103% and M6 at 89% of their raw tracks). The channel, 10.8 um under the specification's 12 um limit, is the only way
east from the west strip north of the south strip, and the ingress port nets and the ingress unit's cells in it
(80 port registers and 431 other cells placed there) meet there. Raising u_lane1 moved the bottleneck to the channel
instead of removing it.

Decision
--------

The trial was not routed in detail, and the floorplan on main is unchanged. A floorplan for the next run has to
relieve the channel's west end together with the corner: for example by keeping the ingress unit's cells out of
the channel, so that its traffic to the south arm descends the west strip (in the trial's global route no 10 um tile
there used more than 74% of M3's, 64% of M5's or 38% of M7's tracks) instead of entering the channel. That was not tried here. The die outline that sign-off reads stays
that of the lane-mouth floorplan.
