make signoff from a clean clone
===============================

Run ``are_top_clean`` of 2026-12-25 and 2026-12-26: ``make signoff JOBS=4`` in a fresh clone of the repository with
an empty build folder, outside the work tree. The clone first ran ``make lane-views`` at commit b7a94ac
(``runs/are_top_gc_eco.rst``: the lane's views, netlist, DEF and database byte-identical to the final lane's, its GDS
equal by ``strmcmp``), then was checked out at commit 7a3a257 and ran ``make signoff``: the lane was up to date by
its digests, and the top was built from synthesis with the bump array of commit 3c0662a, 20 iterations of detailed
routing and the ECO stage's repair (one pass), then written to GDS, then ``make top-sources`` wrote the IR check's
feed points from the new database, then both sign-off runs and the own checks ran.

The run took three starts, each going on from the last stage done by the stages' digests:

- the first reached the top's routing stage, which the kernel's out-of-memory killer ended (26.7 GB resident) while
  a CI dry run, sign-off top_gc2 and the power-off simulation shared the machine's 47 GB;
- the second wrote the routed database (2 markers, 53 min) and was in the ECO stage when the session ended, which
  ended the stage with it;
- the third ran the ECO stage (repaired and routed in 49 min), the final stage, the GDS, the feed points, both
  sign-off runs and the own checks.

The top equals run are_top_gc_eco's but for the bumps
-----------------------------------------------------

The ECO stage found and left what it did in run are_top_gc_eco (setup 8, hold 32, slew 251, capacitance 2 before;
1,348 nets changed, 1,349 routed; setup 1, hold 1, slew 84 left). The two final DEFs (``final.def``) have the same
COMPONENTS, BLOCKAGES, VIAS, TRACKS and GCELLGRID sections; their NETS sections differ only in the bump terminals
of the three supply nets, and PINS and SPECIALNETS by the bumps and their straps.

Sign-off
--------

``signoff 1.6d``, as ``make signoff`` runs it (``-j 4``, the lane's run first), with ``signoff/pending`` and
``runs/signoff.csv`` as committed at 7a3a257. The clone had no lock folder beside it, so ``lock`` was not applicable.

- **are_lane: SIGNOFF PASS, 27 passed** (not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults).
- **are_top: SIGNOFF FAIL, 22 passed; failed: drc, clocks, record; open: routing, lvs, slack, electrical.** Every
  failure comes from records of commit 7a3a257, which were those of the floorplan before (sign-off top_rec5 on run
  are_top_reroute); the recorded sign-off of this floorplan (top_gc2) came after, at commit 1480960:

  - ``drc``: clean, and the pending row for the floorplan before's DRC markers had nothing under it;
  - ``clocks``: port registers 83.4 ps from their mean at SS (64 of 810 over 58.8 ps), with no pending row;
  - ``record``: the die (104,447 against 88,935 um2), core, wire length (534,910 against 678,650 um) and setup
    figures differ from those recorded for top_rec5;
  - open on their rows: setup -170.9 ps at SS on 1 endpoint (func and mbist); 84 slew misses at SS, worst 1.371 ns
    on ``wire5579/A``; 1 short, VDD_LANE to ``acc_data[64]`` on V6 at (71.304, 96.592) um (routing and LVS);
  - ``ir`` **passed** with the new bump array: VDD, VDD_LANE and VSS within 2%. The feed points that the run wrote
    are those committed with this record (``signoff/are_top.sources.toml``).

Own checks
----------

``make signoff`` runs the own checks one after another after both sign-off runs (from its log):

- ``floorplan-check`` (the lane, with its self-test on a damaged copy): PASS, and the self-test saw it fail;
- ``floorplan-check-top``: FAIL on the free-area utilization, 25.9% of standard cells at placement against the
  specification's start of 52%;
- ``flat-timing``: FAIL, setup -170.9 ps at SS in func and mbist on the endpoint that sign-off names; shift and the
  fast corner pass; hold met (+1.9 ps at FF); its self-test PASS;
- ``check-targets``: FAIL, free-area utilization 28.3% at the end; the lane passes; its self-test PASS;
- ``check-scan``: PASS (all seven top chains and the lane's chain shifted through), and its self-test saw it fail on
  a cut chain;
- ``check-poweroff``: PASS on the elaborated RTL with the lane netlists and on the final netlists;
- ``check-poweroff-selftest``: PASS (the check failed on its damaged input);
- ``check-mbist-netlist``: PASS (no fault, and the injected fault found);
- ``check-xreset``: PASS, and its self-test saw it fail.

``make signoff`` then ended with an error, as it does when any sign-off run or own check fails: here the top's
sign-off, ``floorplan-check-top``, ``flat-timing`` and ``check-targets``.
