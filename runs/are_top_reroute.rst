Top routed on a global route of the repaired netlist
====================================================

Run ``are_top_reroute`` of 2026-12-25, with the flow of commit e2ebaeb, in build/top: the floorplan, grid (M7 straps at
half the pitch over u_lane2 and u_lane3, no keep-out along u_lane1's west edge), placement and clock tree of run
are_top_guides; the global route stage and the repair stage of run are_top_usage (runs/are_top_usage.rst); then the
routing stage, which now routes the repaired netlist globally again on the three-dimensional router before detailed
routing; the ECO stage without repair (``TOP_ECO_REPAIR=0``: fill and extraction), the final stage and the GDS.
Commands: ``make top-route`` and ``make top-final`` with ``TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=0`` and the lane's
views and GDS of build/lane.

Global route
------------

The routing stage's own global route on the repaired netlist (8 threads)::

    Total wire overflow:   27545
    [INFO GRT-0018] Total wirelength: 786813 um
    global route: slow setup_wns -240.2, setup_tns -7413.6, hold_wns 22.1, hold_tns 0.0 ps
    global route: fast setup_wns -18.4, setup_tns -45.0, hold_wns -56.4, hold_tns -3721.6 ps

Against +10.5 ps on the repair stage's own routes, this route's detours cost 250.7 ps at SS. The hold misses at FF
are at the stream input ports, whose budgets the flow's constraints set when they are read (runs/are_top_usage.rst).

Detailed route
--------------

=========  ==========  ================  ===========
iteration  markers     are_top_keepout   time
=========  ==========  ================  ===========
0          21,629      19,473            29 min 28 s
1          3,089       2,948             38 min 30 s
2          2,463       2,039             15 min 39 s
3          226         103               6 min 11 s
4          117         39                2 min 1 s
5          94          36                1 min 35 s
6          41          36                10 min 25 s
9          17          34                4 min 35 s
11         14          31                1 min 18 s
19         14          -                 0 min 13 s
=========  ==========  ================  ===========

1 h 57 min in all (8 threads, about 27 GB at the peak); 678,645 um of wire and 684,743 vias; no antenna violation.
The 14 markers left are all shorts on M6 at u_lane1's west edge (x 71.28 um, y 35.8 to 49.1 um): net3929, net3986,
net4810, net5695 and net6259 with the lane's VSS and VDD_LANE pins and its obstruction. Run are_top_keepout, with a
keep-out along that edge, had its 33 markers at the same edge, on M2 to M6.

Extracted timing (ECO stage, before its repair, left out)
--------------------------------------------------------

::

    eco before repair: slow setup_wns -504.3, setup_tns -24789.5, hold_wns 18.0, hold_tns 0.0 ps
    eco before repair: fast setup_wns -152.9, setup_tns -378.2, hold_wns -20.7, hold_tns -252.4 ps
    eco: found setup, 326, hold, 33, slew, 1174, capacitance, 16

Extraction reads 264 ps worse than this route's global route at SS; run are_top_keepout read -397.2 ps at its
routing stage's global route and -400.6 ps at sign-off. Why the two differ here was not traced in this session.

Own checks on this build
------------------------

``make flat-timing`` (both levels' final netlists, each lane's SPEF by instance) FAILS:

=====  ======  ========  =========  =========  ========
mode   corner  setup     endpoints  hold       endpoints
=====  ======  ========  =========  =========  ========
func   slow    -504.3    521        +18.0      0
shift  slow    +929.6    0          +18.0      0
mbist  slow    -504.3    521        +18.0      0
func   fast    -104.8    6          -30.4      56
shift  fast    +1053.7   0          -30.4      56
mbist  fast    -104.8    6          -30.4      56
=====  ======  ========  =========  =========  ========

The hold misses at FF are into u_lane0 (worst ``u_lane0/accumulate_data[56]``, -30.4 ps), the relay paths that the
repair's 18 ps of uncertainty at the lanes' clock pins was meant to cover: the routing stage's new global route and
its detours came after that repair.

``make check-targets`` FAILS on one item, the top's free-area utilization: standard cells of 8,081 um2 fill 37.3% of
the free area (48.4% with the macros over the die less the lanes) against the specification's 52% at the start. Every
other item passes: pin edges and layers, macro counts and keep-outs, SLVT share (top 5.1% of cells, engine 15.9% of
cells and 12.8% of area), scan (9,992 flops on three chains).

Sign-off (run top_rec5)
-----------------------

``signoff run signoff/are_top.toml -j 8 --record`` on this build (53 minutes; excerpt in runs/are_top_signoff_rec5.txt)
ends **SIGNOFF OPEN, 24 passed; open: routing, drc, lvs, slack, electrical**:

* slack: setup -504.3 ps at SS (282 of 21,033 endpoints, ``u_egress.fifo_select[5]`` to ``u_egress.head_word[71]``),
  -217.6 ps at TT, -37.0 ps at FF; output setup -337.7 ps at SS on ``amax_tx_data[36]``; hold -20.7 ps at FF (33
  endpoints, ``relay_acc_data[27]`` to ``u_lane0/acc_data[27]``);
* electrical: 1,174 slew misses (worst 1.98 ns) and 16 capacitance misses (worst 134.5 fF) at SS;
* routing: 20 short markers on M6 and 7 shorts of VSS and VDD_LANE with top nets, all at u_lane1's west edge;
* lvs: 2 shorts (VDD_LANE with net4810, net6259 and net9881; VSS with net3023, net3929 and net3986);
* drc: 6 markers of M6.AUX.3 at (71.28, 35.71) um and nearby, from the same shorts; the deck ran on 183 of the die's
  912 windows;
* ir passes: VDD 1.98%, VSS 1.86%, VDD_LANE 1.90% (VSS read 2.12% in top_rec4), so its pending row was removed.
