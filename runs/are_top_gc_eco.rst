The raised floorplan on main, its ECO repair, and its sign-off
==============================================================

Run ``are_top_gc_eco`` of 2026-12-25: the top of commit b7a94ac, whose floorplan is that of trial
``are_top_gapcorner_trial`` (``runs/are_top_corner_trial.rst``): u_lane1 and u_lane0 stand 17.28 um higher than the
south arm's lanes, and each history column's macros stand apart at the height of the channel above u_lane1. The
trial's build folder (outside the repository) was continued in a worktree checked out at b7a94ac with::

    make top-final TOP_LANE_VIEWS=<final lane>/views TOP_LANE_GDS=<final lane>/final.gds \
      TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1

The stages' digests matched from synthesis to routing, since the flow's files of b7a94ac equal the trial's, so make
ran the ECO stage with its repair (8 threads), the final stage and the GDS; the stages before it are the trial's.
Its full sign-off runs are top_gc and top_gc2 (below). The bump array of commit 3c0662a and the settings of
``make signoff`` of commit 7a3a257 came after this build and are not in it.

ECO stage (flow/top/eco_stage.tcl, commit 532f742)
--------------------------------------------------

From the log (``logs/6_eco.log``)::

    eco before repair: slow setup_wns -589.7, setup_tns -1284.2, hold_wns -22.1, hold_tns -76.6 ps
    eco before repair: fast setup_wns -4.6, setup_tns -4.6, hold_wns -30.1, hold_tns -311.0 ps
    eco: found setup, 8, hold, 32, slew, 251, capacitance, 2
    [INFO RSZ-0038] Inserted 99 buffers in 112 nets.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT        (setup: -308.6 to +21.6 ps, estimate)
    [INFO RSZ-0032] Inserted 571 hold buffers.
    eco: 1348 nets changed by the repairs
    eco: 1 nets with routing markers cleared: acc_data\[64\]
    eco: 1349 nets to route
    [INFO DRT-0199]   Number of violations = 3480.      (iteration 0; 2 from iteration 5 to 20)
    eco: repaired and routed in 58 min
    eco after repair: slow setup_wns -170.9, setup_tns -170.9, hold_wns 23.2, hold_tns 0.0 ps
    eco after repair: fast setup_wns 231.1, setup_tns 0.0, hold_wns -3.0, hold_tns -3.0 ps
    eco: left setup, 1, hold, 1, slew, 84, capacitance, 0

Wire length 534,914 um; no antenna violation. On the floorplan before b7a94ac the same stage made setup worse
(-1,428.9 ps, run are_top_eco2), since its new nets detoured at the channel's west end; here it cut the setup misses
from 8 endpoints to 1 and the slew misses from 251 to 84. The stage reports hold with the flow's constraints;
sign-off's hold is met (below).

The one endpoint left, ``u_ingress.acc_data[221]``, is reached through ``net5576``, a repair buffer's net from
(200.0, 121.1) um at the channel's east end to (248.5, 30.1) um in the south strip, routed 677.2 um for a
half perimeter of 140 um (``runs/probes/net_pins.py``); its driver ``wire5580`` sees 82.1 fF, and ``wire5579`` at
its end reads a slew of 1.371 ns and a delay of 605.9 ps. The way from the channel to the south strip between
u_lane1 and u_lane2 is the 4.43 um arm channel.

The short that the routing stage left, on ``acc_data[64]``, came back on the same spot: the net runs on M7 along
u_lane1's west edge at x = 71.312 um, from y = 47.3 to 96.6 um, and drops by a V6 via onto M6 at (71.312, 96.592) um,
where the lane's M6 VDD strap (47.733 to 48.021 um in the lane, 96.333 to 96.621 um at the top) ends at the lane's
edge (``final.def``; the lane's LEF).

Sign-off top_gc and top_gc2
---------------------------

``signoff run signoff/are_top.toml -j 8 --record``, in a worktree at commit 7a3a257 whose build/top is this run's,
with ``signoff/are_top.sources.toml`` written from this run's final.odb (``make top-sources``). That file is committed
as written for this run, so it holds the old array's feed points; ``make signoff`` writes it again from the database
that it builds.

Run top_gc ended **SIGNOFF FAIL, 22 passed; failed: drc, clocks; open: routing, ir, lvs, slack, electrical**: no DRC
marker fell under the pending DRC row written ahead of the run, which fails the check, and the port registers' clock
arrival (``clocks``) failed with no row. The rows were then made to match (the DRC row removed, a clocks row added),
and the run repeated as top_gc2, which ended **SIGNOFF OPEN, 23 passed; open: routing, ir, lvs, slack, clocks,
electrical**, none failed; its excerpt is ``runs/are_top_signoff_gc.txt``, and its figures are in ``runs/signoff.csv``. Figures of top_gc (top_gc2 repeats
them):

==========================================  ===================================================================
setup, func and mbist at SS                 -170.9 ps on 1 of 21,033 endpoints (above); TT +84.3 ps, FF +231.1 ps
hold                                        met: +28.2 ps at SS, +2.7 ps at FF
slew                                        84 pins at SS, 75 at TT, 74 at FF; capacitance met
port registers' clock arrival               64 of 810 more than 58.8 ps from their mean, worst
                                            u_egress.out_word[239] 83.4 ps after it at SS
routing                                     2 M6 short markers; 1 short, VDD_LANE to acc_data[64] on V6
LVS                                         that short
DRC                                         no marker in the deck's 212 windows
IR                                          VDD 2.42% at (10.26, 215.73) um, VDD_LANE 2.02% at (137.54, 71.34) um;
                                            VSS within 2%
power                                       296.9 mW (272.2 mW of it in the lanes and macros)
die                                         478.764 x 218.160 um, ``die_area_um2`` 104,447; core 102,946 um2
cells                                       53,361 placed, 7,877 um2
==========================================  ===================================================================

Every other check passed. Sign-off top_head, on the floorplan before b7a94ac, read setup -504.3 ps on 282 endpoints,
1,174 slew misses and 14 routing shorts, with clocks and IR passing (``runs/are_top_signoff_head.txt``).

Why the port registers' clock arrival failed
--------------------------------------------

``runs/probes/port_clock.tcl`` counts 670 port registers (those fed through buffers by a data input, or feeding a
data output; sign-off counts 810 by its own rule). Its figures at SS:

==========================================  =======================  ========================
measure                                     4_cts.odb (estimate)     final.odb with its SPEF
==========================================  =======================  ========================
mean, earliest, latest                      455.0, 432.0, 483.2 ps   453.8, 418.8, 531.4 ps
beyond 58.8 ps of the mean                  0                        64
registers at y 55 to 110 um: mean, latest   458.5, 469.8 ps          489.5, 531.4 ps
==========================================  =======================  ========================

The same probe on the database before the repair (the trial's ECO stage without repair) reads the same 64, so the
routing stage made them, not the ECO stage. The latest, ``u_egress.out_word[235..239]`` at (1.242, 87) um, hang
from ``clknet_5_5_0_clk_regs_west``, which drives 14 leaf buffers from (39.9, 72.8) um and was routed 170.1 um over
a half perimeter of 59.6 um (``runs/probes/clock_path.py``). The clock tree stage estimates clock wires on M5; the
router took this net round. In ``final.def`` the net leaves its driver in the macro channel at (40.2, 72.4) um, runs
south on M5 at x = 37.9 um to y = 32.5 um, west on M4 through the corridor under the lower macro of the west
history column (x 21.4 to 38.1 um, y 35.9 to 119.9 um; its obstruction covers M1 to M4), and north on M5 and M7 at
x = 5 to 8 um to its leaves in the port band: the macro stands between the driver and its leaves, and the net did
not cross it on M6. Not fixed here.

IR drop and the bump array
--------------------------

Sign-off's IR check on this floorplan before the ECO repair (ad hoc run gc_nr_ir: the trial's database without
repair, taken through the final stage in a scratch folder, and ``signoff run --only ir``) read VDD 2.42% at the scale
macro's clock buffer (10.26, 215.73) um and VDD_LANE 2.02% on u_lane1, against 1.98% and 1.90% on the floorplan
before (top_head). The west arm grew to 218.16 um, and the bump array's last row, at y = 175 um, left the northwest
corner 90 um from the nearest VDD bump.

Trials of the array (``runs/are_top_bumps_trial.diff``: a copy of the bump script with the offsets, the power and
ground parity and a rule for the south strip taken from the environment), on the grid alone (``make top-ir``'s script
on the pdn stage run again on the floorplan database; macros and lanes only), VDD / VDD_LANE / VSS:

=================================================================  ======================
array as built (25 um east, 0 north)                               1.72% / 1.90% / 1.60%
parity swapped                                                     1.22% / 2.52% / 1.91%
15 um south (a fifth row at 210 um in the west arm)                1.24% / 2.06% / 1.73%
15 um south, and strip bumps under a south-arm lane on VDD_LANE    1.24% / 1.79% / 1.73%
the same, parity swapped                                           1.26% / 1.98% / 2.08%
the same, 35 um east                                               1.45% / 2.82% / 2.27%
the same, 20 um east                                               1.04% / 2.30% / 1.70%
17 um south, strip bumps under a south-arm lane on VDD_LANE        1.23% / 1.86% / 1.64%
12 um south (the fifth row does not fit)                           2.14% / 1.92% / 1.78%
=================================================================  ======================

The two best were laid anew on the final database of gc_nr (``runs/probes/rebump.tcl``), their feed points written
with ``make top-sources``, and sign-off's IR check run on each (ad hoc runs ir_oy-15s and ir_oy-17s):

========================  ====================================================
15 um south (ir_oy-15s)   PASS: VDD 1.76%, VDD_LANE 1.93% (u_lane3), VSS 1.67%
17 um south (ir_oy-17s)   PASS: VDD 1.77%, VDD_LANE 1.98% (u_lane3), VSS 1.76%
========================  ====================================================

Commit 3c0662a takes the first into ``flow/top/bumps.tcl``; its copy of the script, run the same way on the grid
alone, gives the same bump counts (6 VDD, 9 VDD_LANE, 15 VSS) and drops as the trial. It changes the power grid
stage, so every top stage after it runs again; that build has not been run through, and this run's database keeps
the old array. The clean rebuild below started with it.

Own checks on this run's final netlists
---------------------------------------

In the sign-off worktree (``make`` targets, run one after another, except the power-off run):

- ``check-scan``, ``check-xreset``, ``check-mbist-netlist``: PASS;
- ``flat-timing``: FAIL, setup -170.9 ps at SS in func and mbist on the same endpoint; shift and the fast corner pass;
  hold met (worst +1.9 ps at FF);
- ``check-targets``: FAIL, free-area utilization 28.3% (8,011 um2 of cells in 28,347 um2; 39.0% with the macros),
  against the specification's start of 52%; the lane passes;
- ``floorplan-check-top`` on 3_place.odb: FAIL on the same utilization (25.9% at placement), every other item passes
  (channels, pin sides, macros, SLVT 5.9%, scan chains);
- ``check-poweroff``: its first start failed with "no lane netlist", since it ran side by side with the chain above
  and both rewrote build/sim/netlists.txt; started again alone, it passed: the elaborated RTL with the lane netlists
  (1,443 s) and the final netlists (2,068 s), 0 unknown events with the rail off.

A second ECO pass, not run
--------------------------

A copy of the ECO stage was started on this run's 6_eco.odb, with the markers of its route and a routing obstruction
over markers at a lane's edge (ad hoc run eco_p2). It stopped in its first repair with ``[ERROR EST-0104]
inconsistent parasitics state`` on the filled database; it was not pursued.

The lane from a clean checkout
------------------------------

``make lane-views`` in a fresh clone at b7a94ac, with an empty build folder (4 and 8 threads as the flow pins them),
wrote the lane's LEF, its three Liberty views, final.v, final.def and final.odb byte-identical to those of the final
lane (build/lane of are_lane_record's database). Its GDS differs only in the library and structure dates: KLayout's
``strmcmp`` finds the two layouts equal. The same clone went on with ``make signoff`` at commit 7a3a257 (the top with
the new bump array, then both sign-off runs and the own checks). Its database after the repair stage
(4_route_repair.odb), written out as DEF, equals this run's in its components, rows, blockages and nets once the bump
terminals are taken out (the PINS section, and the bump pins in the supply nets' lists), so the bump array changes
nothing up to that stage. Its routing stage was ended by the kernel's out-of-memory killer (26.7 GB resident)
while a CI dry run, sign-off top_gc2 and the power-off simulation shared the machine's 47 GB; ``make signoff`` was
started again in the clone, went on from the routing stage by the digests, and had not finished when this record
was written.
