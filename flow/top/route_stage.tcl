# Top routing stage

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/4_route_repair.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally again, on the repaired netlist
# Detailed routing did not converge on the repair stage's own guides. On those of commit 152bcfb, where the repaired
# nets were routed without the other nets' usage, it had 482 markers after iteration 11 of 20 (run are_top_guides);
# on those of commit 3df5d9d, routed against every net's usage at twice FastRoute's capacity, it had 37,957 after
# iteration 0 and 26,715 halfway through iteration 1, which took 19 minutes to get there (run are_top_usage, stopped).
# A global route of the whole repaired netlist on the three-dimensional router converged to 31 markers in run
# are_top_keepout, at the price of its detours (-397.2 ps setup at SS against the repair's +20.2 ps). Until the
# repair's routes can be kept, the stage routes globally again.
set_layer_adjustment $layer_adjustment
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_maze.log \
  -droute_end_iter $route_iterations -verbose 1

# Repair antennas and route the repairs again
set antenna_round 0
while {[check_antennas -report_file $reports/5_antennas.log] > 0 && $antenna_round < $antenna_iterations} {
  repair_antennas
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr antenna_round
}

# Write the database, then check opens
# A database with opens is kept for inspection, and the stage fails.
write_db $::env(BUILD_DIR)/5_route.odb
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
