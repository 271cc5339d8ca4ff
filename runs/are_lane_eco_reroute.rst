Lane rebuilt on the frozen RTL with the denser grid
===================================================

Run ``are_lane_eco_reroute``, 2026-12-23: ``make lane-views`` from synthesis on RTL 4d5b404 (the BIST engine's idle
clear) and the grid of commit c222efe (M5 every 1.62 um, M6 every 2.7 um), 8 threads; sign-off in full with
``signoff run signoff/are_lane.toml --record`` at commit 872f014.

ECO stage
---------

The extracted routed lane had 29 slew misses and hold within the flow's 15 ps margin at 24 endpoints, so the ECO stage
repaired (2 slew buffers, 24 hold buffers) and routed the 52 changed nets again. The router's first pass then read::

    Completing 100% with 742884 violations.
    Error: checkConnectivity break, net acc_beat[3]
    make: *** [flow/flow.mk:171: .../6_eco.odb] Segmentation fault

as it had in the run before on the same grid (``acc_data[6]`` there). The stage now clears every signal wire after the
repairs and routes from the guides (commit 135b548). That route ended with 0 violations, and the stage left
``setup, 0, hold, 0, slew, 0, capacitance, 0``.

Sign-off
--------

The first full run failed only ``ir``: the check passed, and the pending row ``are_lane:ir`` had nothing left to
excuse. With the row removed, the second run ends ``SIGNOFF PASS are_lane: 27 passed``:

* setup +184.0 ps, hold +14.6 ps (worst over corners and modes); flat timing gives +184.0 / +333.3 ps setup and
  +39.2 / +14.6 ps hold at SS / FF;
* IR drop 0.223% against 0.4%, at 61.7 mW;
* coverage 98.7% of lines and 98.8% of branches; mutants 26 of 30 and 19 of 20 in control, the five survivors
  explained in signoff/pending;
* routing, DRC and LVS clean (ASAP7 has no LVS deck: metal and vias were traced to the cells' pins); 22,622 cells
  after synthesis.
