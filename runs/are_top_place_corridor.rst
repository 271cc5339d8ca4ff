Top placement with the scale macro upright and a corridor under the history columns
===================================================================================

Run ``are_top_place_corridor`` on 2026-12-23: the frozen RTL (4d5b404), synthesis of build/top (copied), the lane's
final views (build/lane/views), ``make top-floorplan top-pdn top-scan top-place top-timing`` with TOP_BUILD=build/top4
on 4 threads, flow commit of this record.

What changed and why
--------------------

* The scale macro stands upright (R0) in a column of its own between the port band and the west history column, its
  pins facing the port band. Turned on its side (R90), its pin ``rd_out[0]`` had no access point (DRT-0073,
  runs/are_top_route_trial.rst). On this floorplan ``pin_access`` on a copy of the power grid database, with the
  standard cells removed, completed for all nine macros and four lanes (build/exp/pa2, ad hoc, not committed); every
  macro pin lies on a track of its layer.
* The history columns stand at the north end of the west strip instead of the south edge, leaving a corridor of rows
  14.47 um tall under them, where the port band, the channel between the columns and the south strip meet. A global
  route of ``are_top_place_rows`` (10 rounds of overflow removal, 0.25 adjustment on M2 to M7, 8 threads; build/exp/grt2,
  ad hoc) read 51,091 overflow, and its congestion report put 16,020 of the 30,965 reported gcell overflow within
  x = 40 to 60 um, y = 0 to 40 um: over the east history column's south end, which then stood on the south edge. Of the
  placement's nets, 1,422 had pins on both sides of that column and 1,061 of them a pin below y = 40 um; with the
  columns down to the edge they could cross it on M6 alone.
* The scale macro's power grid joins its M4 supply stripes from the M5 straps, as for the history macros.

Outline
-------

Die L (0, 0), (474.444, 0), (474.444, 103.680), (200.556, 103.680), (200.556, 185.760), (0, 185.760) um; L area
65,652 um2, free area 27,869 um2 (was 63,887 and 26,104). West strip 65.664 um (was 56.376), south strip 30.24 um,
lane channel 10.80 um, arm channels 4.32 um. Macros and cells fill 44.0% of the free area at the floorplan (was
47.0%), against the specification's 52%.

Result
------

``make top-timing`` (ideal clocks, 35 ps uncertainty, 5% OCV) on the placement:

===========  ==========  ==========  ==========
mode         setup WNS   setup TNS   hold WNS
===========  ==========  ==========  ==========
func, SS     +26.0 ps    0           +16.5 ps
mbist, SS    +26.0 ps    0           +16.5 ps
===========  ==========  ==========  ==========

46,600 logic cells, 5.9% SLVT, cell area 7,350.3 um2; cells and macros fill 47.8% of the free area. Slew: eight
nets over the 320 ps limit, by up to 38.5 ps (``_55392_/Y``).

Global route of this placement, same ad hoc script (build/exp/grt4): 25,561 overflow (M3 18,135, M5 3,020, M2 1,817,
M4 1,452, M6 1,000, M7 137), wire length 681,012 um (was 749,149). What is left lies in two places: where the channel
above ``u_lane1`` meets the west strip (x = 50 to 90 um, y = 80 to 130 um), and over ``u_lane1`` and ``u_lane2``,
where the top has only M7 for vertical wires and ``u_lane0``'s result nets (``lane_res_data``) cross ``u_lane1`` to
the south strip, many through gcells that the M7 straps leave without a track.

Picture: runs/are_top_place.png (``make top-image``).
