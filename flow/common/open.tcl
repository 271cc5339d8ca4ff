# Stage session setup

# Open a stage's input with the slow-corner views and constraints
proc open_stage {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

source $::env(LEVEL_DIR)/settings.tcl

# Global route capacity reserve
# One value covers every routing layer; a list of layer ranges and values sets each range.
proc set_layer_adjustment {adjustment} {
  global min_routing_layer max_routing_layer
  if {[llength $adjustment] == 1} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
    return
  }
  foreach {layers value} $adjustment {
    set_global_routing_layer_adjustment $layers $value
  }
}
