# Probe on the ECO stage's settings, run as the stage is (make's environment) with PROBE_ORDER=first or after:
# fillers removed before or after the extracted parasitics are read, then incremental global routing and repair_design.
# Ad hoc test behind runs/are_top_eco_pass2.rst (EST-0104); it checks nothing and judges nothing.
source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/5_route.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
source $::env(LEVEL_DIR)/eco.tcl
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set order $::env(PROBE_ORDER)
if {$order eq "first"} { remove_fillers ; puts "probe: fillers removed first" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/p.spef
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/p.spef }
puts "probe: spef read"
if {$order ne "first"} { remove_fillers ; puts "probe: fillers removed after" }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
puts "probe: incremental started"
repair_design
puts "probe: repair_design done"
