A second ECO pass on the routed top
===================================

Runs ``are_top_eco_pass2`` and ``are_top_eco_pass2e`` of 2026-12-26: the ECO stage (flow/top/eco_stage.tcl) run a
second time, in a session of its own, on the database of the first pass, as ``make`` runs it with
``TOP_ECO_PASSES=2``. The first pass is that of the clean ``make signoff`` run at commit 7a3a257
(``runs/are_top_clean_signoff.rst``): the raised floorplan with the bump array of commit 3c0662a, the ECO stage with
its repair, 20 iterations of detailed routing. Its ``6_eco.odb`` and ``reports/6_eco_drc.rpt`` were linked into a
build folder outside the repository as ``6_eco_pass1.odb`` and ``reports/6_eco_pass1_drc.rpt``, and the commands
that ``make -n top-final TOP_ECO_PASSES=2 TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1`` printed for the second pass,
the final stage and the GDS (with the first pass and the digests marked up to date by ``-o``) were run in a worktree
at the commit named below, 8 threads.

What the second pass does that the first did not
------------------------------------------------

- It removes the first pass's fillers before any parasitics are read. The earlier trial of a second pass (ad hoc run
  eco_p2, ``runs/are_top_gc_eco.rst``) stopped at the repair with EST-0104 (inconsistent parasitics state). An ad hoc
  probe on the database of run are_top_gc_eco met the same error with the fillers removed after the extraction was
  read, and passed the repair with them removed first.
- It routes anew the clock nets whose guides leave their pins' bounding box by more than 15 um. Two branch nets of
  the west strip's tree met that: ``clknet_5_5_0_clk_regs_west`` (guides 97.5 um round its pins' 59.6 um, routed
  170.1 um) and ``clknet_5_4_0_clk_regs_west`` (74.2 against 56.3 um, routed 137.9 um), driven from the channel east
  of the lower west history macro and routed round that macro on M4. Such a net is cleared before the extraction, so
  the repair times it on the placement estimate, and handed to the incremental global router as a new net of the same
  name and pins: taking one sink off and putting it back, tried first, left its 117 guides as they were (ad hoc run
  stopped before detailed routing); the new net's guides stayed within the pins' box.
- It puts a routing obstruction over each marker that the first pass left at a lane's edge while the marker's nets
  route again (below).

The ad hoc probes behind these figures are in ``runs/probes/``: ``filler_order.tcl`` (the fillers before or after
the extraction), ``clock_guides.tcl`` and ``net_guides.tcl`` (clock nets' guides), ``clock_detours.py`` and
``net_length.py`` (routed lengths), ``scan_enable_net.py`` (the scan enable nets behind the slew misses).

Pass of commit 3fe7ce3 (run are_top_eco_pass2)
-----------------------------------------------

From the log (``logs/6_eco.log``)::

    eco: clock net clknet_5_5_0_clk_regs_west cleared, its guides 97.5 um round its pins' 59.6 um
    eco: clock net clknet_5_4_0_clk_regs_west cleared, its guides 74.2 um round its pins' 56.3 um
    eco before repair: slow setup_wns -170.9, setup_tns -250.8, hold_wns 1.8, hold_tns 0.0 ps
    eco before repair: fast setup_wns 231.1, setup_tns 0.0, hold_wns -12.3, hold_tns -94.4 ps
    eco: found setup, 5, hold, 13, slew, 84, capacitance, 0
    [INFO RSZ-0038] Inserted 2 buffers in 25 nets.
    [INFO RSZ-0051] Resized 26 instances: 3 up, 0 up match, 0 down, 23 VT
    [INFO RSZ-0032] Inserted 66 hold buffers.
    eco: 163 nets changed by the repairs
    eco: 1 nets with routing markers cleared: acc_data\[64\]
    eco: obstruction on M6 over 70.98 96.276 71.639 96.908 um
    eco: 166 nets to route
    [INFO DRT-0199]   Number of violations = 440.      (iteration 0; then 25, 20, 5, 5 and 2 from iteration 5)
    eco: repaired and routed in 48 min
    eco after repair: slow setup_wns 19.6, setup_tns 0.0, hold_wns 23.3, hold_tns 0.0 ps
    eco after repair: fast setup_wns 250.6, setup_tns 0.0, hold_wns 15.0, hold_tns 0.0 ps
    eco: left setup, 0, hold, 0, slew, 81, capacitance, 0

The two clock nets came out 93.3 and 86.0 um long (``final.odb``, ad hoc probe). Wire length 534,315 um. The one
setup endpoint left by the first pass, ``u_ingress.acc_data[221]`` behind the detoured repair net ``net5576``, is met.

The obstruction over the marker alone did not clear the short: the router dropped ``acc_data[64]`` from M7 by a V6
via 0.64 um further down u_lane1's west edge, at (71.304, 95.959) um, onto the end of the lane's VSS strap. The net
runs on the first M7 track inside the lane's outline (x = 71.312 um against the lane's edge at 71.280 um), so any
via that it drops there lands on the lane's M6, whose straps reach the lane's edge.

Sign-off's checks on this database, ``signoff run signoff/are_top.toml -j 6 --only
clocks,slack,electrical,ir,lvs,routing`` (no sign-off, since only some checks ran; the pending rows were those of the
first pass's sign-off top_gc2, so the checks that passed failed on their rows):

=============================  ===================================================================================
Check                          Result
=============================  ===================================================================================
slack                          setup +16.2 ps at SS (func and mbist), +166.7 ps TT, +245.6 ps FF; hold +26.1 ps
                               SS, +15.0 ps FF; output setup and hold met
clocks                         port registers within 47.7 ps of their mean at SS (0 of 810 over 58.8 ps; 43.0 ps
                               TT, 40.2 ps FF); 83.4 ps and 64 over after the first pass
ir                             VDD 1.76%, VDD_LANE 1.93%, VSS 1.67% (at most 2%)
electrical                     81 slew misses at SS (74 TT, 73 FF), worst ``wire5671/A`` 0.580 ns against 0.32 ns;
                               then the scan enable pins of u_ingress's buffer registers at 0.50 ns
routing, lvs                   1 short, VSS to ``acc_data[64]`` on V6 at (71.304, 95.959) um
=============================  ===================================================================================

The scan enable pins at 0.50 ns hang from ``net11347``, a BUFx16f at (112.8, 121.4) um in the channel above u_lane1
with 20 sinks down to y = 42.6 um, routed 179.9 um over a half perimeter of 89.3 um (ad hoc probe). The repair found
25 nets over their slew limit on the extraction and changed them by 2 buffers and resizing, with new wires estimated
from placement, which the routed wires exceed.

Pass with the obstruction along the lane's edge (run are_top_eco_pass2e, not kept)
----------------------------------------------------------------------------------

The same second pass with the marker obstruction widened (``runs/are_top_eco_pass2e.diff``, on commit 3fe7ce3): the
marker's layer over the marker grown by 0.3 um as before, and the cut layer above it (V6) over a strip 0.3 um to each
side of the lane's edge and 5 um past the marker each way::

    eco: obstruction on M6 over 70.98 96.276 71.639 96.908 um
    eco: obstruction on V6 over 70.98 91.576 71.58 101.608 um
    [INFO DRT-0199]   Number of violations = 440.      (then 25, 20, 5, 5 and 2 from iteration 5, as above)
    eco: repaired and routed in 50 min
    eco: left setup, 0, hold, 0, slew, 81, capacitance, 0

The router kept the net on M7 inside the lane's outline and dropped it just east of the strip, at x = 71.62 um: the
short, VSS to ``acc_data[64]``, stayed at y = 95.96 um and grew to 0.38 um of M6 inside the lane (``6_eco_drc.rpt``).
Its first start was ended by the out-of-memory killer in the router's guide step while sign-off's checks and the
clean run's DRC shared the machine; started again alone, it gave the figures above. The change was taken out, and
the flow keeps the pass of commit 3fe7ce3.

Sign-off top_p2
---------------

``signoff run signoff/are_top.toml -j 8 --record --out build/signoff/top_p2``, in a worktree at commit 3fe7ce3
whose build/top is run are_top_eco_pass2's, with ``signoff/are_top.sources.toml`` written from its final.odb
(``make top-sources``; the same feed points as the clean clone's first pass, since the bumps are the same) and
``signoff/pending`` as committed with this record (``runs/are_top_signoff_p2.txt``):

**SIGNOFF OPEN are_top, 26 passed; open: routing, lvs, electrical.** DRC is clean, and every other check passes:

- slack: setup +16.2 ps at SS (func and mbist, ``out_ready`` to ``u_egress.credit_return``), +166.7 ps TT,
  +245.6 ps FF; hold +26.1 ps SS, +22.4 ps TT, +15.0 ps FF; output budgets, pulse width and minimum period met;
- clocks: port registers within 47.7 ps of their mean at SS;
- ir: VDD 1.76%, VDD_LANE 1.93%, VSS 1.67%;
- power 296.8 mW; wire 534,316 um; cell area 7,882.9 um2;
- open, each on its row in ``signoff/pending``: 81 slew misses at SS (74 TT, 73 FF), capacitance met; the short,
  VSS to ``acc_data[64]`` on V6 at (71.304, 95.959) um, which is both the routing and the LVS item.

Own checks on this run's final netlists
---------------------------------------

In the sign-off worktree, one after another (``make`` targets):

- ``flat-timing``: PASS in every mode at both corners: setup +9.1 ps at SS in func and mbist (+977.2 ps in
  shift), +241.8 ps at FF; hold +28.4 ps at SS, +1.9 ps at FF;
- ``check-targets``: FAIL, the top's free-area utilization 28.3% (8,017 um2 of cells in 28,347 um2; 39.0% with the
  macros) against the specification's start of 52%; the lane passes;
- ``check-scan``, ``check-mbist-netlist``, ``check-xreset``: PASS;
- ``check-poweroff``: PASS on the elaborated RTL with the lane netlists (1,255 s) and on the final netlists
  (1,940 s): 0 unknown events with the lane rail off.
