Top ECO stage on the routed database
====================================

Runs of 2026-12-25 on the routed database of run ``are_top_reroute`` (build/top/5_route.odb, flow of commit e2ebaeb;
runs/are_top_reroute.rst): the top's own ECO stage (``flow/top/eco_stage.tcl``, commits d7bf593 and 8218960) with
its repair, run ``are_top_eco``; two ad hoc repair sessions on the same extraction; and a count of the routing
stage's detours. No sign-off ran on this ECO's database, and the recorded top sign-off stays top_rec5 on
are_top_reroute (runs/are_top_signoff_rec5.txt).

What was extracted before the repair
------------------------------------

The stage extracts the routed database and reads the SPEF at both corners, as sign-off top_rec5 did::

    eco before repair: slow setup_wns -504.3, setup_tns -24789.5, hold_wns 18.0, hold_tns 0.0 ps
    eco before repair: fast setup_wns -152.9, setup_tns -378.2, hold_wns -20.7, hold_tns -252.4 ps
    eco: found setup, 326, hold, 33, slew, 1174, capacitance, 16

The worst path (``u_egress.fifo_select[5]`` to ``u_egress.head_word[71]``) ends in a BUFx3, ``place2979``, that
drives 124.8 fF of routed wire; the gate after it shows 922 ps. The next one, ``u_scale.drain_start_set`` to
``u_scale.drain_scale[1]``, has 567 ps on the wire of ``wire5790`` (101.5 fF). Both are nets that the routing
stage's global route detoured (below).

Run are_top_eco (stage of commit d7bf593, ``make top-eco TOP_ECO_REPAIR=1 TOP_ROUTE_ITERATIONS=20``)
----------------------------------------------------------------------------------------------------

Repair on the extraction, with the SPEF as the only parasitics:

* ``repair_design``: 538 slew and 3 capacitance violations, 66 cells resized, 277 buffers in 535 nets.
* ``repair_timing -setup`` (20 ps margin, 3 passes): 383 endpoints, WNS -499.1 ps at the start and -273.5 ps at
  the end, RSZ-0062; 561 cells resized (389 of them to another Vt), 15 pin swaps, 8 clones, and no buffer: every
  rebuffering failed (``RSZ-0075 makeBufferedNet failed`` on drivers such as ``place3651``,
  ``u_scale.drain_start_set``, ``u_amax.amax_tx_data[36]``).
* ``repair_timing -hold`` (15 ps margin, 18 ps uncertainty at the lanes' clock pins): 468 endpoints, 700 hold
  buffers, mostly on scan links.
* 2,727 nets changed, and the 7 nets of the routing stage's markers at u_lane1's west edge were cleared too: 2,730
  nets to route.

The first start of the stage stopped at 10% of iteration 0 on ``DRT-1231`` (pin
``u_chunk_ctrl.contributions[17]/SE`` without an access point); its first version looked for the pin in the
session's log, and the error line reaches the log only when the session ends. Reading the router's captured output
instead (``utl::teeStringBegin``) found the pin in the second start, which cleared the five nets on that cell, one
of them a clock leaf net, and routed again. No cell within 1.5 um of that flop had moved or been added (checked
ad hoc against 5_route.odb), so the lost access point did not come from the repair's placement.

Detailed route of the second start (8 threads):

=========  ==========  ===========
iteration  markers     time
=========  ==========  ===========
0          27,048      28 min 47 s
1          3,371       40 min 20 s
2          2,316       16 min 15 s
3          498         5 min 34 s
5          331         1 min 31 s
10         257         1 min 59 s
14         221         3 min 21 s
17         305         0 min 57 s
20         185         8 min 8 s
=========  ==========  ===========

Against the routing stage's 14 markers, 185 are left: 157 shorts, 11 metal spacing, 10 end-of-line keep-out, 4
end-of-line spacing and 3 cut spacing markers. 182 of them lie between x = 68 and 92 um, at u_lane0's west edge
(131) and u_lane1's (51), on M2 to M7, against the lanes' obstructions and supply pins. The incremental global route that
placed the changed nets (FastRoute, with the routed wires as usage) ended with congestion (GRT-0115), and its
guides reach into the lanes there. No antenna violation. 171 minutes from the repair's start to the end of routing.

Extracted after the repair::

    eco after repair: slow setup_wns -1135.3, setup_tns -13203.2, hold_wns 29.1, hold_tns 0.0 ps
    eco after repair: fast setup_wns -793.8, setup_tns -1910.5, hold_wns 8.8, hold_tns 0.0 ps
    eco: left setup, 92, hold, 0, slew, 661, capacitance, 4

Hold is met at both corners and the slew misses fell from 1,174 to 661, but the worst setup path is now a new
buffer's net: ``in_data[155]`` to ``u_ingress.port_data[155]``, where ``wire13242`` (a BUFx2 of repair_design)
drives 111.4 fF and the pin sees a 3.3 ns slew. Its net runs 648.5 um between pins 111.0 um apart (``net13238``,
counted below): the incremental route detoured the repair's own nets.

The stage names a congestion report for the incremental route (``-congestion_report_file`` of
``global_route -end_incremental``). No run of this session wrote it at that path, with or without overflow, and the
retry after DRT-1231 wrote it once into the working directory under the name of a net handle
(``_c01a4a9b24560000_p_odb__dbNet``, moved to the kept build folder). The stage does not rely on that report.

The run does not stand for a committed script. The stage's script was edited while the run went on, and
OpenROAD's ``source`` reads a script as it executes it: the part after the routing loop was read from the edited
file at shifted offsets, and the session ended on a Tcl error (``wrong # args`` for ``incr``) after it had written
the database and the figures above. Which stray commands ran between the loop and the write is not known. The
database, its log and its marker report are kept outside the repository (build folder ``top_eco_v1``); build/top
holds run are_top_reroute's ECO database again. A stage script must not be edited while a run reads it.

Why the setup repair stopped: the placement estimate
----------------------------------------------------

An ad hoc session (no routing) read 5_route.odb and the same SPEF, but set ``estimate_parasitics -placement``
before ``read_spef``, as the repair at global route does, then ran the same ``repair_design`` and ``repair_timing
-setup``::

    test before: slow setup_wns -504.3, setup_tns -24789.5 ps
    test after design: slow setup_wns -499.1, setup_tns -13417.2 ps
    test after setup: slow setup_wns 20.3, setup_tns 0.0 ps (fast 177.3; hold at FF -31.2 before hold repair)

The SPEF still times every net; the estimate only gives the resizer the trees it rebuffers along. Commit 8218960
puts this in the stage. The stage of 8218960 was then run in a scratch folder on the same database and stopped as
its detailed routing began: 283 buffers in 533 nets from repair_design, setup +20.3 ps with 8 buffers and 119
resized cells, 584 hold buffers to +15.0 ps at FF, and 2,054 nets changed (2,727 in run are_top_eco). These
figures rest on the placement estimate of the new nets; the incremental route of run are_top_eco shows how far the
routed figures can fall from them.

The guides that the incremental route wrote for the changed nets, read from both repaired databases before
detailed routing (ad hoc; each net's guide boxes summed by their longer side, which counts a box on each layer and
so overstates a route, against the half perimeter of its pins):

===========================  ==============  ========================  =======================
repaired database            changed nets    guides over 50 um longer  excess in all
===========================  ==============  ========================  =======================
run are_top_eco (d7bf593)    2,730           517                       130,163 um
scratch run of 8218960       2,057           469                       128,027 um
===========================  ==============  ========================  =======================

In run are_top_eco the net with the longest guide excess, ``net13238`` (1,405.6 um of guide, 111.0 um of half
perimeter), routed to 648.5 um and carries the worst path after the repair. The repair of 8218960 leaves guides
of the same kind (``net13145``: 1,600.6 um of guide for 79.5 um), so its routed setup would likely fall the same
way. The incremental route, not the repair, is what the ECO stage has to change next.

Two ad hoc runs of the stage of 8218960 through its incremental global route only (verbose, 4 threads each, same
database): with the routing reserve of the flow (M2 to M4 0.25, M5 to M7 0.05) the 1,707 nets that it routed took
113,048 um and left 1,617 overflow (M2 769, M3 352, M4 281), and the repaired database's guides came out as in the
scratch run above (469 nets, 128,027 um). With twice the track count, as the repair at global route uses, they took
75,277 um with no overflow and 255 nets over 50 um (70,068 um). So about half of the guide excess follows the
reserve and the overflow it meets. The rest stays at twice the capacity, where the route's report counts the
changed nets' demand at 1.9% of the resource. For example ``net13500``, from ``hold13504`` at (46.2, 112.2) um in
the gap between the history columns to ``relay_acc_data[19]`` at (90.0, 111.1) um in the channel, 45 um apart, has
its guides down the gap to y = 13 um, east along the south strip to the gap between u_lane1 and u_lane2
(x = 204 to 208 um) and north again to the channel. The way east at y = 112 um, over the east history column and
the lane mouth, was not taken. The history
macros block only M1 to M4 (their LEF's obstructions), so M5 to M7 pass over them. Guides at twice the capacity gave 37,957 markers after iteration 0 when 9,247 nets were changed
(run are_top_usage). An ad hoc detailed route of this repaired database's guides at twice the capacity, iteration 0
only (8 threads, 23 min 47 s), first stopped on DRT-1231 at the same pin as run are_top_eco
(``u_chunk_ctrl.contributions[17]/SE``: the pin loses its access points in every ECO route of this database, and not
through the repair's placement). With that cell's five nets cleared and routed globally again, it ended iteration 0
with 20,778 markers, against 27,048 for the guides of run are_top_eco and 21,629 for the routing stage's route from
scratch. The later iterations were not run.

Where the routing stage detours: the west strip's way to the south strip
------------------------------------------------------------------------

Each signal net's routed length in 5_route.odb against the half perimeter of its pins (ad hoc, odb in Python; pins
placed by region: west strip x < 71.28 um, south strip y < 31.32 um, channel 102.6 to 113.4 um):

=========================  ===================  =================  ===============
pins in                    nets over 50 um      excess length um   nets in all
=========================  ===================  =================  ===============
south and west strips      350                  49,996             851
channel and west strip     175                  26,054             384
south strip only           147                  8,915              27,057
channel and south strip    73                   9,383              281
west strip only            64                   5,766              22,222
a lane pin and the south   62                   7,416              821
=========================  ===================  =================  ===============

Of the 851 nets between the west and the south strips, 350 run more than 50 um longer than their pins' half
perimeter, and 175 (46%) of the 384 between the channel and the west strip. Such nets of 110 to 140 um run 450 to 600 um
(net4543: 132.2 um, 608.7 um of wire). The history macros stand in the west strip from y = 14.976 to 98.976 um, at
x = 21.384 to 38.104 and 48.904 to 65.624 um, so the west strip reaches the south strip only below them (15 um),
through the 10.8 um gap between them and the 5.7 um gap to u_lane1, or over the lanes on M7. The detours that the
repairs cannot hold come from this corner, and the floorplan, not the repair, has to give it room: the macros
higher or apart, or the west strip's logic that talks to the south strip near the corner.

Run are_top_eco2: the stage of 6af7df2 through routing
------------------------------------------------------

Run of 2026-12-25 in build/top, ``make top-eco`` with ``TOP_ROUTE_ITERATIONS=20`` and the lane's views and GDS of
build/lane (stage of commit 6af7df2: the placement estimate before the extraction, and the incremental routes at
twice each layer's track count). The repair came out as in the scratch run of 8218960: 283 buffers in 533 nets and
66 resized cells from ``repair_design``; setup to +20.3 ps on the estimate with 8 buffers, 1 removed and 119 resized
cells; 584 hold buffers to +15.0 ps at FF; 2,054 nets changed and the 7 nets of the routing stage's markers
cleared, 2,057 nets to route. The first detailed route stopped on DRT-1231 at ``u_chunk_ctrl.contributions[17]/SE``
after 7 minutes, as in every ECO route of this database; the stage cleared that cell's five nets and routed again:

=========  ==========
iteration  markers
=========  ==========
0          23,725
1          3,501
2          2,614
3          289
4          185
5          138
6          112
7          90
10         41
13         5
16         3
20         3
=========  ==========

2 h 11 min for the second detailed route (8 threads, 28.3 GB at the peak), 158 minutes from the repair's start to
the end of routing; no antenna violation. The 3 markers are 2 shorts on M6 and M2 and one M2 spacing marker at
u_lane1's west edge (x 71.27 to 73.00 um, y 37.4 and 44.0 um; nets net4810 and net9881), where the routing stage had
left 14. Extracted after the repair::

    eco after repair: slow setup_wns -1428.9, setup_tns -180952.6, hold_wns 26.1, hold_tns 0.0 ps
    eco after repair: fast setup_wns -857.6, setup_tns -64079.3, hold_wns 12.4, hold_tns 0.0 ps
    eco: left setup, 307, hold, 0, slew, 432, capacitance, 4

Hold is met at both corners, the slew misses fall from 1,174 to 432 and the capacitance misses from 16 to 4, but
setup is far worse than before the repair (-504.3 ps). The worst path, ``u_ingress.stage_slot`` to
``u_ingress.acc_data[60]``, crosses two of the repair's new nets: ``wire13119`` (a BUFx16f of repair_design at
(88, 109) um, in the channel above u_lane1) drives 106.2 fF to ``place3619`` and ``place3617`` at (19, 132) and
(19, 109) um, 1,071.5 ps; ``wire13029`` drives 94.3 fF, 676.1 ps. The routed nets that exceed their pins' half
perimeter most (``runs/probes/routed.py`` on 6_eco.odb: 716 nets over 50 um, 88,129 um in all) are of the same
kind, between the macro channel or the port band and the channel above u_lane1 at its height:

* ``net13461``, ``relay_acc_data[13]`` at (82, 111) um to ``hold13465`` at (45, 111) um: 37 um of half perimeter,
  519 um routed;
* ``_00183_``, ``wire13158`` at (71, 112) um to ``u_scale.candidate[465]`` and ``[410]`` at (87 to 92, 107) um:
  26 um, 496 um;
* ``net13115``, ``wire13119`` at (88, 109) um to ``place3619`` and ``place3617`` at (19, 132) and (19, 109) um:
  92 um, 560 um;
* ``net13158``, three cells at (47, 112 to 114) um in the macro channel: 38 um, 507 um.

Twice the track count removed the incremental route's overflow but not the bottleneck: at the channel's height the
west strip reaches the channel only over the east history column on M6, and the repair's new nets there cannot
follow the routed wires' tracks. The repair fixes what it sees on the placement estimate, and its nets then cost
more than they save. This database was not signed off; it is kept outside the repository (``top_eco2``), and
build/top was brought back to the ECO stage without the repair (``TOP_ECO_REPAIR=0``), the build of the recorded
sign-off top_rec5. ``make signoff`` now builds the top with those settings (``TOP_ROUTE_ITERATIONS=20
TOP_ECO_REPAIR=0``), so that it rebuilds the recorded top and not this worse one.

Next
----

* The stage of 8218960 and 6af7df2 ran through routing (run are_top_eco2, above) and made setup worse: the
  repair's new nets cross the channel's west end, which the floorplan leaves no room to cross.
* The floorplan: the west strip's way to the south strip (above) and into the channel above u_lane1
  (runs/are_top_corner_trial.rst and the floorplan trials that follow it), before the ECO's repair is run again.
