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

