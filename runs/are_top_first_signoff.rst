First full sign-off of the top
==============================

Run ``are_top_first_signoff``, 2026-12-23: ``make top-final TOP_ECO_REPAIR=0`` on the route database of
``are_top_route_first`` (build/top5, commit f3a9ca8), then ``signoff run signoff/are_top.toml -j 6`` in full on its
final.odb and final.gds, with the lane's views and GDS from run ``are_lane_eco_reroute``.

ECO and GDS
-----------

The ECO stage filled the rows and wrote the database without repair. On the extracted route it counted::

    eco before repair: slow setup_wns -2157.3, setup_tns -426567.3, hold_wns -200.3, hold_tns -17322.3 ps
    eco before repair: fast setup_wns -1481.4, setup_tns -139423.9, hold_wns -222.3, hold_tns -61793.9 ps
    eco: found setup, 1079, hold, 1428, slew, 1657, capacitance, 75

The final stage wrote the netlist, the SPEF of each corner and a GDS merged with the lane's. The route keeps its
5,583 markers.

Verdict
-------

``SIGNOFF FAIL are_top (not signed off): 20 passed; failed: structure, crossings, routing, ir, drc, lvs, slack,
clocks, electrical, record``, in 87 minutes (DRC on 183 of the die's 912 windows took the last 55).

=============  ===========================================================================================
check          failure
=============  ===========================================================================================
structure      12 constant outputs and 28 unread inputs not listed
crossings      ``mbist_en`` matched no crossing, ``mbist_algo`` had no listed synchronizer to follow from
routing        35 of 39 rule items, 1,135 shorts (the route's markers)
drc            17 of 20 rules, for example 396 on M4.S.2 and 144 on M4.AUX.3
lvs            172 shorts, VDD to VDD_LANE to VSS among them
ir             VDD_LANE 4.48%, VSS 2.96% (both at u_lane3), VDD 2.80% at the channel's mouth, against 2%
slack          setup -2.157 ns at SS (1,027 endpoints), hold -222 ps at FF (1,526 endpoints)
clocks         port registers up to 224.8 ps from their mean arrival, against 58.8 ps (612 of 812)
electrical     1,656 slew and 73 capacitance misses at SS, worst 3.12 ns and 129 fF
record         no row for are_top in runs/signoff.csv, since the run was not recorded
=============  ===========================================================================================

Passed: lock, size, placement, design, coverage, grid, bench, equiv, parasitics, corners, power (300.2 mW),
macros, exceptions, constrained, sdc, gatesim, rtl, mutants (survivors 0 and 19, below), levels, goals.
``die_area_um2`` is 88,133, the L's bounding box of 474.444 x 185.760 um.

Own checks on the same netlist
------------------------------

=====================  ======  ==============================================================================
check                  result  figures
=====================  ======  ==============================================================================
check-scan             PASS    every chain of the top and the lanes flushed
check-mbist-netlist    PASS    BIST passes on the netlist and finds the planted fault
check-xreset           PASS    no control output unknown after reset
check-targets          FAIL    standard cells fill 39.1% of the top's free area, against 52% at the start
flat-timing            FAIL    setup -2,157.3 ps at SS and hold -222.3 ps at FF in func; mbist at FF not read
check-poweroff         PASS    RTL top and netlist: rail off for 201 cycles, 0 unknown events, bench passes after
=====================  ======  ==============================================================================

Recorded run
------------

With the structure and crossing entries in, the run was repeated with ``--record`` from a clean checkout of commit
f31d1e7 (run ``are_top_rec``, 71 minutes): ``SIGNOFF FAIL are_top (not signed off): 22 passed; failed: routing, ir,
drc, lvs, slack, clocks, electrical``, with the same figures as above. Its figures are the top's rows in
runs/signoff.csv, and each failing check has a row in signoff/pending. No run has yet been made with those rows in
place, so the OPEN verdict that they should give is not confirmed.

The flat run read a copy of the SDC that was being written in its mbist session, and stopped on it (``Error 341:
are_top.sdc line 150, incomplete command at end of file``). The flat timing was repeated on the unchanged netlist and
failed on slack alone, in all six sessions (func and mbist: setup -2,157.3 ps at SS, -1,481.4 ps at FF; hold
-200.3 ps at SS, -222.3 ps at FF; shift: setup met, hold as in func).

Causes and fixes
----------------

Structure and crossings are the configuration's. Every readable register has 0 in bits 16 to 31 except the ID
0x41524501, the amax word's bit 31 is always 0, writable fields are at most 8 bits, and the bridge starts on
``psel`` in the setup phase. The SDC held ``mbist_en`` in every mode, which hid its synchronizer from the search.
With the entries listed and ``mbist_en`` free in func, both checks pass on this netlist (run ``top_struct_cross``,
commit f31d1e7).

Routing, DRC, LVS, slack and the electrical misses come from the unconverged route and the missing repair. The
markers gather where the nets that cross the history columns come down into the channel and the corridor, in the
1.3 um between the east column and the lanes, and where the channel met the arm channel at a corner of about 1 um.
Commit dc5952f adds a 5.66 um lane mouth and opens the channel's east end, and commit d6b74c5 repairs on the global
route. The port skew is measured on the detoured clock wires of this route, and is judged again on the next one.

The drop above the lanes is set by the mesh and the bumps. u_lane2 and u_lane3 had one VDD_LANE bump each. Commit
dc5952f sets the M8 and M9 mesh at 9 um and moves the power bumps under the south arm to VDD_LANE (grid-only, with
the lanes at 61.72 mW: 3.99% to 2.09% on VDD_LANE and 2.76% to 2.05% on VSS, ad hoc runs). That still misses 2%.

The two surviving mutants leave a clamp bit of u_lane0 open and the lanes' clock gate enabled, and neither changes
an output of the bench. Commit 90316fd adds probes in the clamp and clock gate cell models that the bench reads while
the lane rail is off; the mutant check then caught 30 of 30 and 20 of 20 (build/tbmut/mutants). Icarus could not
build the bench with the probes, so the power-off check builds it without them (commit c8feed7). Its first run on
this netlist had stopped in compilation while the bench was being edited; the repeat passed on the RTL top and on
the netlist (1,492 s for the netlist).
