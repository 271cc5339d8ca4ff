# Top global route, a stage of its own ahead of the repair at global route
#
# The three-dimensional router routes every net once here, and the database is written with its guides. The repair
# stage reads them in a session of its own, where the default router takes them as its usage and routes the
# repairs' nets incrementally around them (see the repair stage).

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/4_cts.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_layer_adjustment $layer_adjustment
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "global route"
write_db $::env(BUILD_DIR)/4_groute.odb
