# Repair at global route, a stage between the clock tree and routing
#
# The three-dimensional router detours what crosses the south strip under u_lane1 and the channel, and the repair at
# the clock tree stage, on placement's estimate, does not see it: on the regional-root tree of commit 435ea08 the
# global route read -524.8 ps setup at SS, with output ports such as amax_tx_data[26] driven by one BUFx3 over 155 um
# and a 106.5 fF net, and 624 slew misses (ad hoc, from the routes that the router wrote). This stage reads the global
# route of the stage before, repairs on its parasitics, legalizes the repairs, routes their nets incrementally and
# writes the database with its guides, which the routing stage routes in detail.
#
# The incremental route runs on the default router, and that router must hold every other net's route as usage.
# Run in the session of the three-dimensional router, as in commit 152bcfb, it held none: that router's routes stay
# its own, the incremental route placed the 9,247 changed nets of run are_top_guides as if the die were empty (its
# report read 5.7% demand and no overflow, and wire length fell from 768,861 to 710,279 um), their guides ran
# through full gcells, and detailed routing still had 482 markers after iteration 11 of 20, against 31 for a route
# from one global route. Naming that router in the incremental calls (-use_cugr) gave the same guides, net for net
# (ad hoc, 2026-12-25). Here, in a session of its own, the incremental mode is started first and the guides are then
# read from the database, which loads them into the default router as usage: an ad hoc trial on the guides of run
# are_top_guides then read 27.8% demand with the global route's reserve.
#
# The parasitics are read back from the global route's own SPEF. When they come straight from the global route, the
# resizer rebuilds a net along that route and stops (RSZ-0074) on a net whose route misses a pin; with the
# placement estimate set it rebuilds along Steiner trees and still times every other net on its global route.

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/4_groute.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
set ::clock_tree_built 1
read_constraints
set_lane_hold_uncertainty
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Take the global route's guides as the default router's usage
# Starting the incremental mode initializes that router; reading the guides afterwards, as the first parasitics
# estimate does, loads every net's route into it. In the other order the start clears what was loaded.
# This session gives the default router twice each layer's track count. It reads the other router's routes against
# its own capacity model, and counted 41,613 overflow at full capacity on the guides of run are_top_guides and still
# 38,558 at twice the capacity on this build. Its three-dimensional maze stage follows only edges below capacity and
# stops with an error where it finds none (GRT-0183, heap underflow): ad hoc runs of this stage on this build's
# global route stopped so with the global route's reserve (net8341), at full capacity (net12014) and at 1.5 times
# (net10309), and ran through at twice. The changed nets still pay for congestion: they are routed against every
# other net's route, at 14.4% demand of the doubled capacity. Every other net keeps the global route's guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_layer_adjustment {M2-M7 -1.0}
global_route -start_incremental -verbose

# Repair on the global route's parasitics, then route the changed nets
# The changed nets are routed again incrementally and every other net keeps its route, and the routing stage routes
# in detail on these guides. A second global route from scratch detoured other nets again: the repair of run
# are_top_keepout took its global route from -1,068.0 to +20.2 ps setup at SS, the routing stage's own global route
# then read -397.2 ps, and the incremental route of the repaired nets -194.6 ps (ad hoc on the same database). The
# second round repairs what the first one's new routes left.
foreach round {1 2} {
  estimate_parasitics -global_routing -spef_file $reports/5_global_route_$round.spef
  report_corners "global route before repair $round"
  puts "route repair: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] before repair $round"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/5_global_route_${round}_$corner.spef
  }
  if {$round > 1} {
    global_route -start_incremental -verbose
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  report_corners "global route after repair $round"

  # Legalize the repairs and route their nets
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -verbose
}
estimate_parasitics -global_routing
report_corners "global route after repair"
puts "route repair: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] after repair"

# Write the database with its guides
global_connect
write_db $::env(BUILD_DIR)/4_route_repair.odb
