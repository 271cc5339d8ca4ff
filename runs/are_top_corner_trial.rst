Floorplan trials: u_lane1 raised, and the history columns opened at the channel
================================================================================

Run ``are_top_corner_trial`` of 2026-12-25: the top's flow of commit 6af7df2 with one change to the floorplan
(``runs/are_top_trial_corner.diff``, on branch ``fp-corner``, commit e6addad), from the synthesized netlist of run
are_top_reroute through the global route stage and the repair stage (``make .../4_route_repair.odb``, 4 threads),
then the routing stage's script up to its global route only (ad hoc copy of ``flow/top/route_stage.tcl`` without
detailed routing, 4 threads). Build folder outside the repository. That trial was not routed in detail. Two more
trials followed (below), and the one that combines both changes, gapcorner, was routed and extracted. Nothing here
was signed off, and none of the changes is on main.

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

Trials gap and gapcorner: the history columns open at the channel's height
---------------------------------------------------------------------------

The channel above u_lane1 is reached from the west strip only over the east history column, whose macros block
M1 to M4, so at the channel's height only M6 crosses into it. Run are_top_eco2 (runs/are_top_eco.rst) showed the
same bottleneck after its repair: nets of 26 to 92 um between the macro channel or port band and the lane channel
routed 496 to 560 um. Two more trials, started side by side on 4 threads each from the same synthesized netlist:

* ``are_top_gap_trial`` (``runs/are_top_trial_gap.diff``, branch ``fp-gap``, c4e716d, on main's floorplan): each
  history column's two macros stand apart by the channel, at its height (102.6 to 113.4 um), so that M2 and M4 run
  from the port band and the macro channel straight into the lane channel; the core's top rises until the upper
  macros fit (199.8 um), and the corridor under the columns grows from 13.9 to 17.5 um. Die 478.764 x 200.880 um,
  free area 32,200 um2, 38.1% at the floorplan.
* ``are_top_gapcorner_trial`` (``runs/are_top_trial_gapcorner.diff``, branch ``fp-gapcorner``, 854d0bc): the same on
  the raised u_lane1 of the first trial; the columns open from 119.88 to 130.68 um, the corridor is 34.8 um and the
  core's top 217.08 um. Die 478.764 x 218.160 um (L vertices (0, 0), (478.764, 0), (478.764, 103.68),
  (209.304, 103.68), (209.304, 218.16), (0, 218.16)), free area 35,816 um2, 34.3% at the floorplan.

==========================================  ================  ================  ================  ================
                                             are_top_reroute   corner            gap               gapcorner
==========================================  ================  ================  ================  ================
clock tree, setup / hold at SS (ps)          +21.6 / +25.3     +25.6 / +34.5     +22.1 / +27.5     +21.9 / +18.0
global route stage, overflow                 25,951            6,126             10,126            2,303
wire length (um)                             768,861           694,171           718,542           644,738
setup at SS (ps)                             -389.0            -372.7            -918.3            -478.2
west-to-south guides 50 um long              544 of 847        353 of 842        399 of 715        298 of 849
other nets so                                1,977             1,654             1,766             1,325
10 um tiles over 70%, M4 / M6                55 / 35           28 / 12           38 / 19           25 / 1
repair stage, setup at SS at its end (ps)    +10.5             -328.5            -851.3            +4.7
slew misses at its end                       122               114               384               53
routing stage's global route, overflow       27,545            5,922             not run           2,301
wire length (um)                             786,813           700,340           not run           647,065
setup at SS (TNS) (ps)                       -240.2 (-7,414)   -1,079.8          not run           -702.5 (-2,269)
                                                               (-112,305)
setup at FF (ps)                             -18.4             -316.1            not run           -79.1
hold at SS / FF (ps)                         +22.1 / -56.4     -96.8 / -111.8    not run           -9.4 / -28.1
==========================================  ================  ================  ================  ================

The gap alone ran its worst path to the amax port: ``output392``, the buffer of ``amax_tx_data[12]``, drove 167.3 fF
to its pin at the south edge under the west strip (1,354.5 ps), and the repair stage ended at -851.3 ps with 384
slew misses; its routing stage was not run. Together the two changes open both ways: the global route's overflow
falls to a twelfth, the guides' detours to two thirds or less, and the repair stage ends at +4.7 ps with 53 slew
misses. The routing stage's own global route reads -702.5 ps at SS but -2,269 ps of TNS, against -7,414 ps for
are_top_reroute: a few endpoints, where are_top_reroute's misses were spread over hundreds. The price is die
area: the bounding box grows from 88,935 to 104,447 um2, and the free area's utilization at the floorplan falls
from 42.3% to 34.3%, further below the specification's 52%.

An error in the trial scripts: the ad hoc routing-stage runs of the gap and gapcorner trials were built from a dry
run of make taken before their clock tree stage, so after the repair stage they started the clock tree stage again
in the same build folders. Both were stopped within 11 minutes, before they wrote anything but the clock tree's
log (``logs/4_cts.log`` of both folders is that partial rerun; the figures above come from make's own output). The
routing stage of gapcorner was then started by make itself (below).

Routing of the gapcorner trial
------------------------------

The routing stage of gapcorner was run by make in its build folder (``TOP_ROUTE_ITERATIONS=20``, 8 threads), then the
ECO stage without its repair (``TOP_ECO_REPAIR=0``: fill and extraction; the branch took commit 532f742's fix of
that path first). Detailed routing:

=========  ====================  ====================
iteration  markers, gapcorner    are_top_reroute
=========  ====================  ====================
0          12,725                21,629
1          883                   3,089
2          422                   2,463
3          19                    226
20         2                     14
=========  ====================  ====================

56 min 46 s for the detailed route (1 h 57 min in are_top_reroute), 540,371 um of wire (678,645 um) and 593,627
vias, no antenna violation. The 2 markers are one M6 short of ``acc_data[64]`` against u_lane1's VDD_LANE pin and
obstruction at (71.28, 96.58) um, at u_lane1's west edge like the 14 of are_top_reroute. Extracted at the ECO stage::

    eco before repair: slow setup_wns -589.7, setup_tns -1284.2, hold_wns -22.1, hold_tns -76.6 ps
    eco before repair: fast setup_wns -4.6, setup_tns -4.6, hold_wns -30.1, hold_tns -311.0 ps
    eco: found setup, 8, hold, 32, slew, 251, capacitance, 2

against are_top_reroute's -504.3 ps (TNS -24,789.5 ps), 326 setup endpoints, 33 hold endpoints, 1,174 slew and 16
capacitance misses. Eight endpoints miss setup at SS (ad hoc timing session on the extraction): the worst two,
``u_ingress.acc_data[201]`` (-589.7 ps) and ``[221]`` (-308.6 ps), through one AND2x2, ``_54150_``, that drives
97.0 fF of wire (759 ps of slew, 926 ps in the next buffer); six ``u_ingress.stage_data`` endpoints miss by 16 to 132
ps. Hold misses by up to 30.1 ps at FF on scan links into ``u_egress.fifo_word`` and on the ingress port registers
(input ports under the flow's constraints). This database was not signed off, and its ECO stage's repair was not
run.

Decision
--------

Main's floorplan is unchanged in this session: the record of sign-off stays top_rec5 (top_head at 532f742). The
gapcorner floorplan routed in under an hour to 2 markers, with 8 setup endpoints and 251 slew misses left against
326 and 1,174, so it is the floorplan to take next, through the ECO stage with its repair and sign-off, once the
cost in die area (bounding box 104,447 against 88,935 um2; free area 35,816 um2 at 34.3%) is weighed against the
specification's 52% start. Its build folder (outside the repository) holds the routed database.

Later
-----

Commit b7a94ac took the gapcorner floorplan to main unchanged; its build went on through the ECO stage with the
repair and a full sign-off (run are_top_gc_eco, ``runs/are_top_gc_eco.rst``).
