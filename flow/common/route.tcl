# Routing stage

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
# A level may route a database of its own stage after the clock tree, named by ROUTE_INPUT
open_corners [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$::env(BUILD_DIR)/4_cts.odb"}]
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route globally
# Without -allow_congestion the router stops on overflow, so the stage fails before detailed routing. A level that
# sets congestion_rounds goes on to detailed routing after that many rounds of overflow removal, with what overflow
# is left. A level that sets global_router to cugr routes with the three-dimensional router instead, which assigns
# layers as it routes; it then goes on to detailed routing with any overflow, and skips the repair at global route,
# whose incremental mode belongs to the other router, leaving repair to the ECO stage or to a stage of the level's
# own before this one.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_layer_adjustment $layer_adjustment
pin_access
set use_cugr [expr {[info exists global_router] && $global_router eq "cugr"}]
if {$use_cugr} {
  global_route -use_cugr -allow_congestion -verbose
} elseif {[info exists congestion_rounds]} {
  global_route -congestion_report_file $reports/5_congestion.rpt -allow_congestion \
    -congestion_iterations $congestion_rounds -verbose
} else {
  global_route -congestion_report_file $reports/5_congestion.rpt -verbose
}

if {!$use_cugr} {
  # Repair with global route parasitics
  estimate_parasitics -global_routing
  report_corners "global route before repair"
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

  # Legalize the repairs and route their nets
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
  check_placement -verbose
  global_connect
}
estimate_parasitics -global_routing
report_corners "global route"

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_maze.log \
  -droute_end_iter $route_iterations -verbose 1

# Repair antennas and route the repairs again
# Each round costs another detailed route.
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
