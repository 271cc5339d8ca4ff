Wire rules over the whole die, and the amax offer queue in the bench
====================================================================

Runs of 2026-12-27, on the RTL of commit b6d39d5. Both levels were laid out anew from an empty build folder with the
flow of commit 0c9bf1b, which the commits of this record do not change: ``make lane-views``, then ``make top-final
TOP_LANE_VIEWS=/work/main/build/lane/views TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1 TOP_ECO_PASSES=3`` (run
are_top_wire_rules). The lane was rebuilt in 59 minutes. The top's routing stage repeated run are_top_clamps's
(12,909 violations after iteration 0, then 892, 396 and 4 at the end), but its ECO passes ran slower than in that
run and had not finished when the session ended, so the top has no final GDS of this build and no top sign-off
ran with the own deck.

What sign-off did not measure
-----------------------------

Sign-off's drc check runs the kit's KLayout deck on a sample of a large die's windows of 10 um: 36 of the lane's
112, and a fifth of the top's. A bend on M6 of the top at (71.280, 50.112) um, where a top net lands on u_lane1's
supply strap, stood outside the sample of the default seed.

The kit's deck also judges M2 and M3 spacing through markers that it drops when they touch an edge of the other
length class. Every finite wire has short line ends at its corners, so side-to-side, tip-to-side and tip-to-tip
gaps go unmeasured. On test shapes of its own (``tests/drc/wire_rules_selftest.py`` draws the same), the kit's deck
gave no marker for a 10 nm gap between two long M2 wires, for an M2 tip 20 nm from a wide shape's side, or for two
M2 tips 20 nm apart. Its tip-to-side rule of M8 and M9 drops its markers in the same way. The router's own check
judges the technology LEF's rules on the whole die, but the LEF gives M2 and M3 an end-of-line space of 18 nm where
the design rule manual asks 25 nm (tip to side), and no rule for edges between 24 and 36 nm.

The own deck
------------

``signoff/decks/wire_rules.drc`` runs inside sign-off's drc check on the whole GDS of each level
(``[decks] own`` in ``signoff/are_lane.toml`` and ``signoff/are_top.toml``):

.. list-table::
   :header-rows: 1

   * - Rule
     - What is measured
   * - M4.AUX.3 to M7.AUX.3
     - each concave corner of the merged layer, where a wire bends, joins another sideways or lands on a strap
   * - M2.S.1 to M2.S.5, M3.S.1 to M3.S.5
     - each facing pair of edges, by the lengths of both edges: 18 nm for two edges over 36 nm, 25 nm for one of at
       most 36 nm against one over 36 nm, 27 nm for two from 24 to 36 nm, 31 nm for two under 24 nm or one under 24
       nm against one from 24 to 36 nm
   * - M8.S.2, M9.S.2
     - 43 nm between an edge under 80 nm and one of at least 80 nm

Not measured by it: M1, whose rules the kit's cells break themselves; the corner-to-corner rules (Mx.S.6 of M1 to
M3), which the router's corner spacing rule judges; the M4 to M7 tip rules of adjacent tracks and the parallel run
length (S.3 to S.5), which stock blocks break and sign-off does not judge either; every other rule of the kit's deck
outside sign-off's windows.

``make wire-rules-selftest``, in CI, runs the deck on nine legal cases, each at the limit of its rule, and on
fourteen broken ones, one for each rule above. It passes: no marker on the legal shapes, and each broken case
flagged by its own rule. With the bend rule turned to convex corners, the self-test failed with 24 misses.

What the deck finds
-------------------

Every marker was attributed with the probe ``runs/probes/wire_markers.py``, which names the cells whose shapes lie
at each marker's edges.

.. list-table::
   :header-rows: 1

   * - GDS
     - M3.S.2
     - M6.AUX.3
     - Other rules
     - Time
   * - lane, final (sign-off lane_wire_rules)
     - 2,562
     - 0
     - 0
     - 69 s
   * - top, routing stage (``5_route.odb`` streamed as the final stage streams, outside the build folder)
     - 2,565 in the top's cell, 2,562 in the lane's
     - 4
     - 0
     - 2 min 44 s

Every M3.S.2 marker is a gap of exactly 21 nm between a routed M3 wire and the 34 nm edge of the M3 pad that the
grid's via stack ``VIA23_1_3_36_36`` puts over an M2 rail::

    M3.S.2 are_lane 21.0 nm 34.0/34.0 nm VIA_VIA23_1_3_36_36+are_lane are_lane
        edge-pair: (128.235,33.463;128.235,33.497)/(128.214,33.497;128.214,33.463)

The pad is 90 nm wide and 34 nm tall, wrong-way on M3, so its vertical edges are line ends by their length. The
router spaces the wire from it by the technology LEF's 18 nm, and the wire stands 3 nm off its track. The four
M6.AUX.3 markers are the corners where the routing stage's two shorts at u_lane1's west edge (x = 71.28 um,
y = 91.01 and 112.19 um) meet the lane's M6 strap sideways; the ECO passes move that short.

The lane's sign-off lane_wire_rules (``runs/are_lane_signoff_wire_rules.txt``) reads SIGNOFF OPEN, 26 passed,
open: drc, with ``own/wire_rules/M3.S.2`` under its pending row; every recorded figure equals the earlier run's.
Neither mend of the M3 gaps (a via stack whose M3 pad is over 36 nm tall, or an M3 keep-out of 25 nm around each
pad) was tried, since each needs both levels laid out again.

The amax offer queue in the bench
---------------------------------

A mutant of ``rtl/are_amax.sv`` line 202, ``if (pending_pop)`` read as ``if (!(pending_pop))``, passed every run.
The bench compared every amax word exactly with the model, but in the old runs only one offer ever waited, always
in set 1, so the mutant's rewrite of the waiting entry copied the same values. Two runs now reach the queue's other
states (``model/gen_cases.py``, vectors regenerated):

* ``test=ready`` holds the amax port low while set 0 drains and refills, so a chunk of set 0 waits behind a stalled
  offer of set 1.
* ``test=power`` fills the request queue with lost requests over two power-downs, checks that nothing is offered
  while it is full, and holds two completed chunks back until the lost returns free it.

Sign-off's faults check plants the mutant from ``tests/faults/amax_pending_pop.patch`` (``[[fault]]`` in
``signoff/are_top.toml``), and CI's function step runs it. On the bench of commit 83a697a::

    PASS  faults       1 of 1 items passed, 36 s
    caught by bench:run/test=ready,seed=2: BENCH FAIL cycle 6396: amax request 15: 0x7447600000,
        expected 0x7544e00000

``test=power,seed=5`` fails on it too (amax request 43). Lock, design, bench (16 of 16), coverage (lines 98.1%,
branches 97.0%) and mutants (30 of 30, 20 of 20) pass in the same run, and the lane's bench passes on the same
cases. Not reached: a pop in the same cycle as a new offer, a third state in which the mutant acts.
