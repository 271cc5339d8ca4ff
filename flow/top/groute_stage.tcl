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


# Close the gcells that a lane's side edge crosses
# The global router's gcells here are 0.57 um wide from the die's origin (the guides of runs are_top_wire_rules and
# are_top_pads), and a lane's west or east edge need not fall on their boundary: u_lane1's west edge at x = 71.28 um
# leaves 30 nm of the gcell from 71.25 to 71.82 um outside the lane. The router took that sliver's tracks on M2 to
# M6 for free, and its guides of run are_top_wire_rules changed layer in that gcell on seven nets, two of which
# detailed routing then laid inside the lane, onto its straps (that run's two shorts). With the floorplan's M6 and V6
# keep-out, the first global route of run are_top_pads still stacked one net from M4 to M7 there (net5746). Each
# sliver between a lane's west or east edge and the boundary of the gcell that the edge crosses is obstructed on M2 to
# M6 here, before the global route, so that no such gcell has a free track; it is at most one gcell wide, and where
# a 0.3 um keep-out of the floorplan stands it adds nothing or a few nanometres.
set route_gcell [ord::microns_to_dbu 0.57]
set sliver_layers {M2 M3 M4 M5 M6}
set block [ord::get_db_block]
set die_x_max [[$block getDieArea] xMax]
set slivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "are_lane"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set west [expr {($x0 / $route_gcell) * $route_gcell}]
  set east [expr {min($die_x_max, (($x1 + $route_gcell - 1) / $route_gcell) * $route_gcell)}]
  foreach {a b} [list $west $x0 $x1 $east] {
    if {$b > $a} {
      foreach layer_name $sliver_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $a [$box yMin] $b [$box yMax]
      }
      incr slivers
      puts [format "groute: %s sliver %.3f to %.3f um closed on %s" [$inst getName] [ord::dbu_to_microns $a] \
        [ord::dbu_to_microns $b] $sliver_layers]
    }
  }
}
puts "groute: $slivers gcell slivers beside the lanes' side edges closed"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_layer_adjustment $layer_adjustment
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "global route"
write_db $::env(BUILD_DIR)/4_groute.odb
