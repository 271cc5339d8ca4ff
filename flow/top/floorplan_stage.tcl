# Top level floorplan stage

source $::env(COMMON_DIR)/open.tcl
open_stage $::env(NETLIST)

# Shape the core and place macros and pins
source $::env(LEVEL_DIR)/floorplan.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Insert taps and endcaps
# The endcap is the tap cell, so every row piece has a tap at each end, and pieces down to 5 um are kept: the port
# band and the channel between the history columns are 9.72 and 8.64 um of rows. The common stage's 14 um limit
# removed them, which left the band's cells nowhere to legalize. The arm channels between the lanes, 2.16 um of
# rows, stay empty.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 5

# Give every constant load its own tie cell
foreach {cell port} $tie_cells {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$cell/$port
}

write_db $::env(BUILD_DIR)/2_floorplan.odb
