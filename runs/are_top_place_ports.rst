Top placement with the stream ports at their pins
=================================================

Runs on 2026-12-23: ``are_top_place_nofence`` (build/exp b) and the runs that found the stall (build/exp a, c to g4)
placed the synthesis of RTL 79039a2 on the floorplan of flow commit 08d4180, with variants of the placement stage
kept in their folders and not committed. ``are_top_place_cone``, ``are_top_place_inbuf`` and ``are_top_place_rows``
placed the frozen RTL (4d5b404) with the committed stages named below. All ran on 4 threads.

The stall of the last iteration
-------------------------------

The two earlier runs with the egress stage held in the port band had stopped in ``repair_design``. Three runs from the
same scan database, side by side on 4 threads each, split the causes:

* without ``buffer_ports``, stage held (a): ``repair_design`` went on, slowed down, and stood at 6,542 nets remaining
  after 8 minutes;
* with ``buffer_ports``, stage not held (b): ``repair_design`` finished in 4 minutes and the whole stage in 18;
* with ``buffer_ports``, stage placed but left free during ``repair_design`` (c): it stood at 7,284 nets remaining.

So neither ``buffer_ports`` nor the fixed status stalled it, but the band's placement. A stack taken with gdb showed
``rsz::RepairDesign::repairNet`` inside ``sta::GraphDelayCalc::findDelays``. With ``set_debug_level RSZ repair_net 1``
(g4) the slow nets were the QN nets of the ingress port registers ``u_ingress.port_data[*]``, about 2 s each: held at
their pins, each register drove its whole fan-out cone over 300 um to the ingress stage at x = 315 um, and each
repeater that ``repair_design`` put on such a net had the delays of that cone found again.

What the run without the band showed
------------------------------------

Run b (timing-driven placement did run, unlike the placements before it) ended at -240.6 ps WNS and -28.1 ns TNS at
SS in func, with 289 failing endpoints, all at the stream ports:

* 272 ``u_egress.out_word`` endpoints, worst -240.6 ps from ``out_ready``: the port register stood at x = 83 um and its
  3:1 mux's OR3 at x = 406 um beside the FIFO, and the OA21 in front of the register drove 56 fF of wire (301 ps);
* 8 ``out_data`` outputs, worst -141.8 ps: the port buffer ``output679`` stood at (26, 181) um, 140 um from its pin,
  and took 503.8 ps to drive the wire;
* 8 ``u_ingress.port_data`` inputs, worst -140.0 ps: ``in_data[134]`` drove 75.6 fF (547.9 ps) to its buffer
  ``input95`` at (304, 29) um, 300 um from its pin at the west edge.

The chunk control and ingress groups of the run before (-133 and -90 ps) no longer appear: the RTL registered their
enables (325149c, 1d7c73d).

Placement had left every port buffer somewhere on the line between its pin and its register: a two-pin net of
either end costs the same wirelength wherever the buffer lies on it.

Fix
---

Before the first global placement the stage finds, by query, each output port's register (through at most one
inverter or buffer) and puts it, with that cell, in the port band at its pin's height, fixed; after
``buffer_ports`` every stream port's buffer joins them. They stay fixed through the timing-driven placement and are
legalized with the rest. The input registers stay free, so their buffer's wire ends at one flop, which
``repair_design`` treats quickly.

Two faults of the floorplan came out on the way:

* The common floorplan stage removes row pieces under 14 um, so the 10.8 um port band and the 10.8 um channel between
  the history columns had no rows at all. The first run with the ports at their pins failed legalization on 866
  cells (``DPL-0036``); a band of 15.12 um still kept no row, and failed on 256. The top now has its own floorplan
  stage that keeps pieces down to 5 um: the endcap is the tap cell, so every piece has a tap at each end. The band
  and the channel hold rows again, and the arm channels between the lanes (2.16 um of rows) stay empty.
* ``u_lane0`` and ``u_lane1`` stood at x = 52.056 um, half a pitch off the M5 tracks, and the turned scale macro at
  y = 171.24 um, half a pitch off M4: the trial of the clock tree and routing stopped in pin access (``DRT-0073``).
  Both now snap to the track grid.

Result
------

Three placements of the frozen RTL on the corrected floorplan, each from the same scan database:

=====================  ==========================================================  =========  ==========  ========
run                    held in the band through timing-driven placement             WNS (ps)   TNS (ps)    failing
=====================  ==========================================================  =========  ==========  ========
are_top_place_cone     every stream port's buffer, the output registers and the     -453.1     -31,964     134
                       egress registers' input logic (1,981 cells)
are_top_place_inbuf    the same, but the input buffers free until legalized          -319.3     -2,406      72
are_top_place_rows     the egress registers, their inverters, input logic and       -0.9       -0.9        1
                       buffers only; in_ready's register free (commit 7dc251e)
=====================  ==========================================================  =========  ==========  ========

The first two figures are the last line of the placement's setup repair; the last is ``make top-timing``'s report
at SS in func and in mbist (both -0.9 ps; hold +16.6 ps), with ideal clocks, 35 ps uncertainty and the flow's 5% OCV.

* In ``are_top_place_cone`` the input buffers held at their pins pulled the ingress and chunk control west through
  the timing-driven placement: ``u_chunk_ctrl.stage_same_beat`` to ``stage_count[1]`` crossed three wires of 60 fF
  (366, 387 and 208 ps). The out_ready path met.
* In ``are_top_place_inbuf`` ``in_ready``'s register, held at its pin, drew its chunk control cone across the die:
  ``window_valid[1]`` to ``in_ready`` -320.0 ps, ``buffer_count`` -317.2 ps.
* In ``are_top_place_rows`` the worst endpoint is ``u_egress.head_word[527]`` (-0.9 ps), the FIFO-to-head wire; out_ready
  to the port registers meets. Nine nets miss the 320 ps slew limit by up to 34.4 ps. 47,253 cells, 5.8% SLVT; cells
  7,417 um2 and macros 5,969 um2 are 51.3% of the top's free area (47.0% at the floorplan).

The picture runs/are_top_place.png shows this placement: the port band and the channel between the history columns
now hold cells.

The die is 464.940 x 185.760 um with the L's inner corner at (191.052, 103.680), 63,887 um2; the free area is
26,104 um2 and starts at 47.0% (cells and macros), below the specification's 52%.
