Third ECO pass on the APB-mended top: the routing stage's detours routed anew
=============================================================================

Runs of 2026-12-26 and 2026-12-27. Run ``are_top_detour``: ``make top-final TOP_LANE_VIEWS=build/lane/views TOP_ROUTE_ITERATIONS=20
TOP_ECO_REPAIR=1 TOP_ECO_PASSES=3`` on the build of run are_top_apb (RTL of commit b6d39d5), which held the routed
database of the second ECO pass. With ``TOP_ECO_PASSES=3`` the second pass's database is kept as
``6_eco_pass2.odb``; it was copied to that name by hand from the second pass's ``6_eco.odb``, which is what the
make rule does after running the pass, so that make ran only the third pass (``flow/top/eco_detour_stage.tcl``, 8
threads), the final stage and the GDS. The lane was not rebuilt.

Where the second pass left the top
----------------------------------

Sign-off top_apb on the second pass's database (``runs/are_top_signoff_apb.txt``): setup -47.1 ps at SS in func and
mbist on ``u_ingress.stage_data[392]`` and ``[136]``, 22 slew misses at SS (worst 1.300 ns), one M2 spacing
marker at the west history macro.

Ad hoc probes on that database (scripts outside the repository, 2026-12-26):

- The failing path runs from ``u_ingress.read_index[0]`` through three placement buffers (fanout 58) and two wire
  buffers; ``wire5584`` drives ``net5580`` to ``wire5583``, 59.8 fF, 191.9 ps of wire and a slew of 575.9 ps at the
  far end. ``report_wire_length`` gave ``net5580`` 297.0 um routed for 116.8 um between its pins.
- The nine worst slew nets were routed 279 to 527 um for 87 to 161 um between their pins, for example
  ``lane_res_data[53]`` 527.1 um (u_lane0's pin at (155.8, 130.8) um to its clamp at (147.9, 46.3) um) and
  ``net5951`` 371.7 um (a port buffer at (47.6, 166.2) um to ``u_ingress.port_data[192]`` at (138.1, 124.6) um).
  Their DEF segments go round u_lane0 by the north strip (y = 217 um) and the gap east of it (x = 206 um) into the
  lane channel, or round u_lane1 by the west strip; their global-route guides span the same boxes.
- The same nets had the same lengths in the routing stage's database (``5_route.odb``, ``net5580`` 296.7 um) and
  after the first pass (296.3 um): the routing stage's global route made the detours and both ECO passes kept
  them. The second pass routed ``net5580`` again, since it swapped the Vt of ``wire5583``, and laid it at 297.0 um:
  the incremental global router keeps the route of a net that stays, even with its wire cleared.
- Ten of those nets, handed to the incremental global router as new nets (wires cleared, nets destroyed and made
  again with the same pins) on this database, came back at 98 to 200 um: ``net5580`` 149.9 um,
  ``lane_res_data[53]`` 200.6 um, ``net5951`` 134.5 um.
- Of the 544 clamped lane outputs, 346 reached their clamp through buffers of the always-on top, 787 buffers in all,
  and the clamps stood on average 95.8 um from u_lane0's pins (in the south strip, across u_lane1), 4.4 um from
  u_lane1's, 111.9 um from u_lane2's and 213.5 um from u_lane3's. The plan puts each lane's clamps just outside its
  pins, and the interface says the boundary holds only wire and the clamp; a buffer before a clamp has a floating
  input while the lane's rail is off.

The third pass
--------------

``flow/top/eco_detour_stage.tcl`` on the second pass's routed database, in a session of its own:

1. Extracts the route and reads it at both corners.
2. Finds every signal net of at most four pins whose routed length exceeds 1.5 times its pins' half perimeter by
   more than 20 um (53 nets, 13,270 um routed for 5,272 um between their pins).
3. Connects each clamp's data input to its lane output's net, takes out the buffers between them, and moves the
   clamp to its pin, 1 um below the lane's south edge at the pin's x.
4. Makes each detoured net and every net of a moved clamp (its data, enable and output) a new net with the same
   pins, and reads the extraction again without them, so that the repair times them on the placement estimate.
5. Repairs slew, capacitance, setup and hold as the earlier passes do, legalizes with the unchanged cells locked,
   and makes every net whose pins changed a new net too, except where a cell only changed its Vt (ASAP7's Vt
   flavours of a cell differ only in the implant layers of their LEF).
6. Makes the net of the second pass's marker (``net10932``) a new net and obstructs the marker's box on M2, grown by
   0.3 um, while the nets route.
7. Routes the cleared nets incrementally, globally and in detail, fills, and reports the extracted figures.

Trials of the stage before this run, each ended after its global route (``ECO_STOP=groute``), on the same database:

- destroying a net first and making it again after stopped the global router with ``[ERROR GRT-0042] Pin  does not
  have geometries in a valid routing layer.``; making the new net first and moving the pins to it passed. The cause
  was not found;
- without the clamp step: the repair found no setup or slew violation, and the 56 renewed nets' global routes took
  7,636 um for 5,283 um between their pins;
- with the clamp step but only the clamps' data and output nets renewed: the setup repair started at -61.9 ps and
  reached -690.5 ps after three resizes, since the enable nets still carried the extraction of their old shape until
  a resize had them estimated at the clamps' new places. Every net of a moved clamp is renewed since;
- with every net of a moved clamp renewed: the figures of this run, below, to the global route.

Every clamp at its pin: run are_top_detour_all, stopped
-------------------------------------------------------

The first full run of the pass moved every clamp (``ECO_CLAMPS=all``), from 22:59 on the same database
(``make top-final ... TOP_ECO_PASSES=3``, stage as in commit b59283a but for that setting):

- 425 clamps moved to their pins and 787 buffers between lane pins and clamps taken out; 1,159 nets renewed, 53 of
  them detoured;
- the repair found 137 slew violations (434 buffers in 137 nets), 68 setup endpoints (178 cells resized, 158 of
  them to another Vt) and 43 hold endpoints (48 hold buffers). On the placement estimate of the changed nets it
  left -62.3 ps setup at SS (TNS -374.3 ps), on paths from ``test_mode`` through the clamp enable and a moved clamp
  of u_lane3 to ``u_egress.incoming_word[252]``: ``test_mode`` is free in the flow's constraints and held by case
  analysis in every sign-off mode;
- 484 more nets changed by the repair; 1,644 renewed nets' global routes took 87,618 um for 71,826 um between their
  pins, 93 over the detour limit; 1,649 nets to route;
- the detailed route read 16,895 violations after iteration 0 and 1,644 after iteration 1, then stopped in
  iteration 2 on ``[ERROR DRT-1231] Pin u_chunk_ctrl.contributions\[991\]$_DFF_P_/D does not have access point``.
  The stage cleared the five nets of that flop's pins, ``clknet_leaf_210_clk_regs_south`` among them, and routed
  again: 29,948, 6,298, 4,276, 2,393, 2,161, 2,039, 1,917 and 1,907 violations after iterations 0 to 7. The run was
  stopped at 01:04 in iteration 8, two hours after it started, since it was not converging.

The marker report of that route was never written, so where the violations lay was not read. The likely place is
the rows under each lane's south edge, where every lane output now drops from M5 to a clamp and rises again beside
the relays' wires to the lane inputs; that was not tested. The pass that make runs therefore moves only the clamps of
lane outputs that reach their clamp directly and are detoured or miss the slew limit (``ECO_CLAMPS=slew``), and
leaves the buffers before the clamps where they are.

Clamps of detoured or slow lane outputs at their pins: run are_top_detour_slew
------------------------------------------------------------------------------

The second run (``ECO_CLAMPS=slew``, from 01:08, stage of commit b59283a) moved only the clamps of lane outputs that
reach their clamp directly and are detoured or miss the slew limit: three clamps of u_lane0, ``g_bit[75]``,
``g_bit[125]`` and ``g_bit[131]``, whose nets ``lane_res_data[3]``, ``[53]`` and ``[59]`` were among the detoured
ones; no buffer taken out, 58 nets renewed (53 detoured). The repair found nothing to mend on
the placement estimate (setup +39.4 ps at SS, hold +26.0 ps, no slew violation), changed two nets, and 61 nets were
routed in 33 min to 0 violations (2,213, 117, 44, 8, 7, 7 and 0 after iterations 0 to 6). The extraction after
routing read:

- setup -200.0 ps at SS on one endpoint, ``u_egress.incoming_word[40]``, from ``test_mode`` through the clamp enable:
  ``place3243`` drives the enable of 45 clamps, 77.1 fF at a slew of 340.4 ps, and the moved clamp ``g_bit[75]``
  (``lane_res_data[3]``) then drives 42.0 fF across u_lane1 to the egress, 395.1 ps with a slew of 613.2 ps;
- 83 slew misses, most of them the enable pins of u_clamp0's clamps in the south strip (330 to 680 ps): their
  enable net now reaches the moved clamps in the channel above u_lane1;
- hold +22.0 ps at SS and +11.0 ps at FF.

A clamp moved to its pin takes its share of the lane's enable tree and its own output across u_lane1, and the repair,
which timed both on the placement estimate, did not see that their routes would run round the lane. The run was not
signed off. The pass that make runs (``ECO_CLAMPS=none``) moves no clamp.

The pass that make runs: run are_top_detour
-------------------------------------------

``ECO_CLAMPS=none``, from 01:56, stage of commit 59afc58 (``make top-final ... TOP_ECO_PASSES=3``; the final stage
and the GDS followed). From the stage's log (``build/top/logs/6_eco3.log``; slow corner unless named):

======================================  =====================================================================
Step                                    Figures
======================================  =====================================================================
extraction before                       setup -47.1 ps (2 endpoints), hold +35.8 ps (FF +15.0), 22 slew misses
detoured nets                           53 of 49,643 routed signal nets of at most 4 pins, 13,270 um for 5,272 um
repair on the placement estimate        no setup or slew violation; 1 hold endpoint, 1 hold buffer; setup +39.4 ps
nets renewed                            53 detoured, 2 changed by the repair, ``net10932`` of the marker
global route of the renewed nets        7,643 um for 5,284 um between their pins, 18 still over the detour limit
detailed route, 56 nets                 violations 1,871, 121, 46, 8, 8 and 0 after iterations 0 to 5; 31 min
extraction after                        setup +39.7 ps (FF +293.2), hold +22.7 ps (FF +11.5), 13 slew misses
the 53 detoured nets                    7,521 um routed, 20 still over the detour limit
======================================  =====================================================================

``net5580``, on the failing paths, is routed 150.6 um (297.0 before) for 116.8 um between its pins, and the paths
from ``u_ingress.read_index[0]`` meet setup. The other worst nets of before: ``net5951`` 138.1 um (371.7),
``net9529`` 117.7 um (391.9), ``net5589`` 104.9 um (400.1), ``net4349`` 108.3 um (451.4), ``acc_data[60]`` 111.1 um
(448.6). The 20 nets still over the detour limit run 147 to 218 um for 74 to 108 um between their pins, among them
u_lane0's outputs ``lane_res_data[3]``, ``[53]`` and ``[59]`` (214.4, 190.1 and 189.0 um) to their clamps in the
south strip: they cross u_lane1, and the global router took them round it. The marker of the second pass did not
come back: with its box obstructed on M2, ``net10932`` routed clean.

Thirteen slew misses remain at SS: ``wire10942/A`` 0.521 ns, ``u_clamp0.g_bit[75].u_and/A`` 0.468 ns
(``lane_res_data[3]``), ``place3715/A`` 0.433 ns, ``place4334/A`` 0.424 ns, the clamps of ``lane_res_data[59]``,
``[34]`` and ``[53]`` at 0.417, 0.399 and 0.375 ns, ``place2672/A`` 0.372 ns, and five more up to 0.344 ns. The
worst is below the 0.580 ns of run are_top_eco_pass2 and the 1.300 ns of run are_top_apb; the limit is 0.32 ns.

Sign-off top_detour
-------------------

``signoff run signoff/are_top_eco.toml -j 8 --record --out build/signoff/are_top`` on this build, with
``signoff/pending`` holding the one row ``are_top:electrical`` (``runs/are_top_signoff_detour.txt``): **SIGNOFF
OPEN, 29 passed; open: electrical; none failed.** The row was written from the stage's own extraction, whose figures
the sign-off then repeated (13 slew misses at SS); after the run its text was completed with the TT and FF counts and
the cause, as committed with this record, and its item stayed the same. The frozen check was run alone first and
passed.

=====================================  ==================================================================
Figure                                 top_detour
=====================================  ==================================================================
setup WNS at SS, TT, FF (func)         +31.6 ps, +208.5 ps, +286.7 ps (mbist the same at SS)
hold WNS at SS, TT, FF (func)          +30.2 ps, +22.2 ps, +14.8 ps (shift +14.8 ps at FF)
port registers' clock arrival          within 48.2 ps of their mean at SS (58.8 ps allowed), 0 of 812 over
slew                                   13 misses at SS, 8 at TT, 7 at FF, worst 0.521 ns at wire10942/A
IR drop                                VDD 1.84%, VDD_LANE 1.93%, VSS 1.75% (2% allowed)
DRC, LVS, routing                      clean, clean, clean (0 router violations)
frozen                                 5 of 5 items: 1 cell added, 0 removed, resized or moved; 100 nets
                                       routed anew
goals                                  5 of 5 (the two locked ones, setup and hold at least 0, no router
                                       violation)
power                                  296.8 mW
cells                                  45,524 after synthesis, 53,527 placed, 125,879 in all levels
wire                                   526,892 um (532,636 in run are_top_apb)
bench, coverage, mutants               16 of 16 items; lines 98.1%, branches 96.1%; 100%, control 100%
=====================================  ==================================================================

The lane was not rebuilt; its sign-off was run again on the same build (``signoff run signoff/are_lane.toml -j 4
--record``, sign-off lane_detour, ``runs/are_lane_signoff_detour.txt``): **SIGNOFF PASS, 27 passed**, with setup
+178.7 ps and hold +14.9 ps. Its ``--record`` rewrote the lane's rows of ``runs/signoff.csv``, which still held run
are_lane_record's figures (setup +184.0 ps), with this build's.

Own checks on this build
------------------------

Each by its ``make`` target on the final databases and netlists:

- ``flat-timing``: PASS, setup +26.0 ps at SS, hold +1.0 ps at FF, every mode; ``flat-timing-selftest`` PASS;
- ``check-scan`` and ``check-scan-selftest``: PASS;
- ``check-mbist-netlist``: PASS;
- ``check-xreset`` and ``check-xreset-selftest``: PASS;
- ``check-poweroff``: PASS, the RTL top with the lanes' netlists in 1,057 s and the final netlists in 1,717 s, no
  unknown event with the rail off;
- ``check-poweroff-selftest``: PASS. It was run by the target's two commands outside make, beside the power-off
  run, since the target first writes the netlists again that the running check read; the netlists had been written
  by the same target at the start of the own checks;
- ``check-targets``: FAIL on the top's free-area utilization (28.3%) and on the new clamp items (198 of 544 lane
  outputs drive only their clamp; 166 of those clamps over 15 um from their pin, the farthest 132.4 um);
  ``check-targets-selftest``: PASS, with the clamp items passing on a copy of the final database mended by script
  (544 clamps at their pins, 787 buffers taken out) and failing on that copy with one buffer put before a clamp and
  one clamp moved 40 um;
- ``floorplan-check-top`` on the placed database: FAIL on utilization (25.9%) and on the clamp items.
