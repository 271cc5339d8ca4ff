# Top routing settings

# Global route capacity reserve
# M2 to M4 keep a quarter for pin access. Above M4 the top has no pins but the lanes' and macros', and a quarter off
# M7, the only vertical layer over the lanes, left gcells between its straps without a track: on are_top_place_corridor
# the global route read 25,561 overflow with 0.25 on every layer and 17,033 with 0.05 on M5 to M7 (ad hoc runs,
# build/exp/grt4 and grt5).
set layer_adjustment {M2-M4 0.25 M5-M7 0.05}

# Global router
# The default router routes in two dimensions and assigns layers afterwards, a whole straight run to one layer. On
# the clock tree database of are_top_place_corridor it put u_lane0's result nets (lane_res_data) from the lane's M5
# pins straight down over u_lane1 on M5, which the lane blocks, so each such run overflowed in every gcell, and its
# rounds of overflow removal, which reroute in two dimensions where the sum of the layers had room, could not remove
# it: after 26 rounds of about two minutes each on one core the overflow stood (build/top4 and build/top5, stopped).
# The three-dimensional router took those nets over u_lane1 on M7 in 51 s (build/exp/grt7, ad hoc).
set global_router cugr

# Detailed route iterations
# ROUTE_ITERATIONS (make's TOP_ROUTE_ITERATIONS) sets fewer, for a first pass whose markers are left to sign-off.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]

# Antenna repair rounds after detailed routing
set antenna_iterations 3

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops any drop analysis on the grid (PSM-0021); these are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Repair at global route
# The three-dimensional router detours what crosses the lanes' mouths and the channel, and the repair at the clock
# tree stage, on placement's estimate, does not see it: on the regional-root tree of commit 435ea08 the global route
# read -524.8 ps setup at SS, with output ports such as amax_tx_data[26] driven by one BUFx3 over 155 um and a
# 106.5 fF net, and 624 slew misses (ad hoc, from the routes that the router wrote). The repair runs on the global
# route's parasitics, read back from its own SPEF: when the parasitics come straight from the global route, the
# resizer rebuilds a net along that route and stops (RSZ-0074) on a net whose route misses a pin, while with the
# placement estimate set it rebuilds along Steiner trees and still times every other net on its global route. The
# repaired cells are legalized, and the design is routed globally again, from new pin access.
proc level_global_route_repair {reports} {
  global setup_margin hold_margin setup_repair_options
  estimate_parasitics -global_routing -spef_file $reports/5_global_route.spef
  report_corners "global route before repair"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/5_global_route_$corner.spef
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  report_corners "global route after repair"
  detailed_placement
  check_placement -verbose
  global_connect
  pin_access
  global_route -use_cugr -allow_congestion -verbose
}
