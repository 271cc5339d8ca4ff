Netlist simulation checks
=========================

Runs of 2026-12-23 on the lane's final netlist (build/lane/final.v, RTL 4d5b404, run are_lane_eco_reroute) and the
top's placed netlist (build/top/3_place.odb, run are_top_place_rows): the top has no final netlist yet, and each check
prints a note that it read the placed database.

=====================  ===========================================================================  ======  ======
check                  what it ran                                                                  result  time
=====================  ===========================================================================  ======  ======
check-mbist-netlist    March algorithms 0 (MATS+), 2 (March C-) and 7 (March SS) on every macro,     PASS    808 s
                       then MATS+ with a stuck-at-0 bit in the second history macro (address 5,
                       bit 17): no failure on the clean runs, index 33 reported on the faulty one
check-xreset           400 cycles after both resets from an unknown start, in functional mode:       PASS    226 s
                       no control output unknown
check-scan             every chain, the lanes' included, flushed in Verilator on cell models         PASS    339 s
                       written from the kit's Liberty: chains 0 and 1 (4,976 and 4,977 flops),
                       chain 2 (39), the lane alone and chains 3 to 6 (2,573 each), each length
                       and inversion as traced in the netlists
=====================  ===========================================================================  ======  ======

Before the BIST engine's idle clear (commit 4d5b404), check-mbist-netlist failed on every netlist: the lanes' BIST
flags went unknown, traced to ``u_mbist.address_count[0]``, which four-state simulation could not resolve from the
start's folded load. The power-off run (check-poweroff, 26 minutes in Icarus) last passed on the top's synthesis of
01:00 with the lane's earlier final netlist; it was not run again on these netlists in this iteration.

The reset check reports ``scan_out`` as a note, not a failure: each chain ends on a datapath flop without reset
(for instance ``u_lane3 ... gen_element[7].u_add.add_total[13]``), so a chain's end is unknown in functional mode until
scan data is shifted in.

Runs of 2026-12-24 on the routed netlists
-----------------------------------------

The checks ran again on the lane's final netlist and on the top's final netlist of run are_top_keepout
(``NETLIST_TOP`` set to that build's final.v; the top of run are_top_guides has the same synthesis and differs in its
buffers and sizes only).

========================  ===========================================================================  ======  ======
check                     what it ran                                                                  result  time
========================  ===========================================================================  ======  ======
check-scan                chains 0 to 2 (4,976, 4,977 and 39 flops) and the four lanes' (2,573 each)    PASS    512 s
                          flushed, each length and inversion as traced
check-scan-selftest       a lane chain cut at flop 1,286 of 2,573 fails                                PASS    73 s
check-poweroff            RTL top with the lane netlists (1,587 s), then the top's final netlist by     PASS    2,301 s
                          the target's script alone, after the first run of the target was stopped:
                          rail off for 201 cycles with 0 unknown events, then the sustained test,
                          32,000 elements per kilocycle and 14 cycles of amax latency
check-mbist-netlist       algorithms 0, 2 and 7 clean, then a stuck-at-0 bit in the second history     PASS    1,232 s
                          macro found at index 33
check-xreset              RTL and netlist, 400 cycles after both resets: no control output unknown     PASS    202 s
check-xreset-selftest     the netlist with the flop behind pwr_iso_ack fed from its own output fails   PASS    170 s
check-poweroff-selftest   the RTL top with one clamp of lane 0 replaced by a buffer fails: the relay    PASS    1,588 s
                          ``u_egress.res_relay[0]`` goes unknown with the rail off
========================  ===========================================================================  ======  ======

On the netlist, 381 of the 382 output bits were known when the rail went off (all 382 on the RTL top), which the
check allows; the unknown bit was not identified.

Runs of 2026-12-25 on the routed netlist of run are_top_reroute
---------------------------------------------------------------

The checks ran on the top's final netlist of build/top (run are_top_reroute, commit e2ebaeb) and the lane's final
netlist, by their make targets, while sign-off top_rec5 ran beside them.

========================  ===========================================================================  ======  ======
check                     what it ran                                                                  result  time
========================  ===========================================================================  ======  ======
check-scan                chains 0 to 2 (4,976, 4,977 and 39 flops) and the four lanes' (2,573 each)    PASS    310 s
                          flushed, each length and inversion as traced
check-xreset              RTL and netlist, 400 cycles after both resets: no control output unknown     PASS    179 s
check-mbist-netlist       algorithms 0, 2 and 7 clean, then the injected stuck-at bit found at index 33 PASS    1,180 s
check-poweroff            started; it had not ended when this record was written                       -       -
========================  ===========================================================================  ======  ======

The self-tests were not run again on this netlist on that day.

Runs of 2026-12-25, second session, on the same netlists
---------------------------------------------------------

The same two final netlists (build/top/final.v of run are_top_reroute, unchanged; the lane's final netlist), by the
make targets in the working tree at commits 82b2324 to 8218960, which change no check.

========================  ===========================================================================  ======  ======
check                     what it ran                                                                  result  time
========================  ===========================================================================  ======  ======
check-poweroff            RTL top with the lane netlists (1,480 s), then the top's final netlist        PASS    3,400 s
                          (1,911 s): rail off for 201 cycles with 0 unknown events, no always-on flop
                          or output unknown from the rail alone, then the sustained test, 32,000
                          elements per kilocycle and 14 cycles of amax latency, on both
check-poweroff-selftest   the RTL top with one clamp of lane 0 replaced by a buffer fails (POWEROFF     PASS    1,336 s
                          FAIL, 201 errors)
check-xreset-selftest     the netlist with the flop behind pwr_iso_ack fed from its own output fails   PASS    146 s
check-scan-selftest       the lane netlist with a chain cut fails (chain 0: no offset carries the       PASS    69 s
                          pattern)
flat-timing-selftest      the four damaged inputs fail, among them the open lane clock pin             PASS    235 s
check-targets-selftest    the damaged copies of the lane's final and the top's placed databases fail   PASS    38 s
========================  ===========================================================================  ======  ======

On the final netlist, 381 of the 382 output bits were known when the rail went off (382 of 382 on the RTL top), as
in the run of 2026-12-24. With the rail on, the run notes always-on flops that go unknown during the power-up
(``u_egress.incoming_word[100]`` on the netlist, ``u_egress.res_relay[0]`` on the RTL top); these notes are not
failures of the check. Every check and self-test that ``make signoff`` lists has now passed or failed as recorded on
this netlist: flat timing and targets fail (runs/are_top_reroute.rst), the rest pass.
