# Grid-only static IR drop

source $::env(COMMON_DIR)/open.tcl
open_stage $::env(BUILD_DIR)/2_pdn.odb
set block [ord::get_db_block]
set ir_dir $::env(BUILD_DIR)/ir
file mkdir $ir_dir

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops the analysis; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the grid with the macros alone
# A history macro draws 3.0 mW and the scale macro 1.2 mW. A lane draws its sign-off power, 61.72 mW in run
# are_lane_record; the first floorplan's runs took its eight sum macros' 14.4 mW alone, which read the lane rail's
# drop at a quarter of its real size. The top's logic is not placed yet and draws nothing here, so every standard
# cell, taps and ties included, is removed from this session's copy (never written), and the run judges the grid
# alone, without the top's own cells.
set macro_power {fakeram_256x128 3.0e-3 fakeram7_256x32 1.2e-3 are_lane 61.72e-3}
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ir: $removed standard cells left out"
set loads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set power [expr {[dict exists $macro_power $master_name] ? [dict get $macro_power $master_name] : 0.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  if {$power > 0} {
    dict incr loads $master_name
  }
}
dict for {master_name count} $loads {
  puts "ir: $count x $master_name at [expr {1e3 * [dict get $macro_power $master_name]}] mW"
}

# Analyze each rail from its bumps
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_LANE -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VDD_LANE VSS} {
  analyze_power_grid -net $net -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.error.rpt
}
