# Repair at global route, a stage between the clock tree and routing
#
# The three-dimensional router detours what crosses the south strip under u_lane1 and the channel, and the repair at
# the clock tree stage, on placement's estimate, does not see it: on the regional-root tree of commit 435ea08 the
# global route read -524.8 ps setup at SS, with output ports such as amax_tx_data[26] driven by one BUFx3 over 155 um
# and a 106.5 fF net, and 624 slew misses (ad hoc, from the routes that the router wrote). This stage routes globally,
# repairs on the global route's parasitics, legalizes the repairs, routes their nets incrementally and writes the
# database with its guides, which the routing stage routes in detail. The three-dimensional router is run once only:
# run twice in one session it read 55,346 overflow against 24,125 and left a net without guides (GRT-0076).
#
# The parasitics are read back from the global route's own SPEF. When they come straight from the global route, the
# resizer rebuilds a net along that route and stops (RSZ-0074) on a net whose route misses a pin; with the
# placement estimate set it rebuilds along Steiner trees and still times every other net on its global route.

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/4_cts.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
set ::clock_tree_built 1
read_constraints
set_clock_uncertainty -hold $lane_hold_uncertainty [get_pins -of_objects [get_cells -filter "ref_name == are_lane"] -filter "name == clk"]
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_layer_adjustment $layer_adjustment
pin_access
global_route -use_cugr -allow_congestion -verbose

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
  global_route -start_incremental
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
