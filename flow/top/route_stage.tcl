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

# Check the repair stage's guides
# The detailed router follows the guides that the repair stage left, with its repairs routed, rather than a new
# global route.
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "route: net [$net getName] has no guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "route: $unguided nets of the input have no guides"
}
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
