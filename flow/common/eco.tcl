# ECO stage on the routed database

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/5_route.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
source $::env(LEVEL_DIR)/eco.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Fill the rows, connect the supplies and write the database
# The database is written before any extraction, since extract_parasitics drops the router's patches from it.
proc fill_and_write {fill_cells} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $::env(BUILD_DIR)/6_eco.odb
}
fill_and_write $fill_cells

# Extract parasitics and read them at both corners
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract_corners $reports/6_eco_before.spef
report_corners "eco before repair"

# Count what extracted timing finds
# Fanout is not counted: the constraints set no fanout limit, and the count crashes the timer without one.
proc count_violations {} {
  return [list setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}
set found [count_violations]
puts "eco: found [join $found {, }]"

# Record each net's pins with their cells' masters and places
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Repair on the routed database when anything fails
# Patches of nets that the router leaves alone may be lost to the first extraction; the routing check shows any.
# ECO_REPAIR=0 (make's TOP_ECO_REPAIR) leaves the repair out and keeps the filled routed database, for a first pass.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair} {
  puts "eco: repair left out (ECO_REPAIR=0)"
} elseif {[tcl::mathop::+ {*}[dict values $found]] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_layer_adjustment $layer_adjustment
  remove_fillers
  set before [net_pins $block]
  # A level that routes with the three-dimensional router routes every net globally again after the repairs, since
  # the incremental mode belongs to the other router.
  set use_cugr [expr {[info exists global_router] && $global_router eq "cugr"}]
  if {!$use_cugr} {
    global_route -start_incremental
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

  # Legalize with the unchanged cells locked, so only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Clear the wires of every net whose pins changed or moved
  set rerouted 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  if {!$use_cugr} {
    global_route -end_incremental -congestion_report_file $reports/6_congestion.rpt
  }

  # Route every signal net again from the guides
  # Routed incrementally, with only the changed nets' wires cleared, the lane's 52 nets came out of the router's first
  # pass with 742,884 markers and it stopped on "checkConnectivity break" with a segmentation fault, in two runs; an
  # untouched net can also stop it on a pin without access point (DRT-1231). With every signal wire cleared and the
  # guides kept, it routes as the routing stage did.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$use_cugr} {
    pin_access
    global_route -use_cugr -allow_congestion -verbose
  }
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Repair antennas that the new wires break
  set antenna_round 0
  while {[check_antennas -report_file $reports/6_antennas.log] > 0 && $antenna_round < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr antenna_round
  }
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
  fill_and_write $fill_cells
  extract_corners $reports/6_eco_after.spef
  report_corners "eco after repair"
  puts "eco: left [join [count_violations] {, }]"
} else {
  puts "eco: nothing to repair"
}
