# Top level power grid stage

source $::env(COMMON_DIR)/open.tcl
open_stage $::env(BUILD_DIR)/2_floorplan.odb

# Build the grid
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

# Stretch the supply via pads whose sides the wire rules take for line ends
source $::env(COMMON_DIR)/supply_pads.tcl
square_supply_pads $supply_nets

# Feed it at the bumps
# The pads are pins on the straps that pdngen has just drawn, so they come between the grid and its check.
source $::env(LEVEL_DIR)/bumps.tcl

# Check the grid and the macros' supply pins
# Cells are not placed yet, so they are checked after placement.
foreach net $supply_nets {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD_DIR)/2_pdn.odb
