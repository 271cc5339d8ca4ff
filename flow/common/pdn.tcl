# Power grid stage

source $::env(COMMON_DIR)/open.tcl
open_stage $::env(BUILD_DIR)/2_floorplan.odb

# Build the level's grid
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

# Stretch the supply via pads whose sides the wire rules take for line ends
source $::env(COMMON_DIR)/supply_pads.tcl
square_supply_pads $supply_nets

# Check the grid and the macros' supply pins
# Cells are not placed yet, so they are checked after placement.
foreach net $supply_nets {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD_DIR)/2_pdn.odb
