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
# The database is written before any extraction, since extraction rewrites every routed wire in its own order.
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

# Choose the repair mode
# ECO_REPAIR=0 (make's TOP_ECO_REPAIR) leaves the repair out and keeps the filled routed database, for a first pass.
# ECO_REPAIR=full clears every signal wire after the repairs and routes the whole design again from the guides.
# Any other value routes only the nets that the repairs changed.
set repair_mode incremental
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) in {0 full}} {
  set repair_mode [expr {$::env(ECO_REPAIR) eq "0" ? "none" : "full"}]
}

# Keep each routed wire in its net's global wire
# Extraction rewrites every wire in its own order, and the detailed router reads those wires back wrongly: the
# unchanged lane, extracted and then routed, gave 744,855 markers in the first pass and "checkConnectivity break"
# on acc_beat[3], against 5 markers without extraction. The repair puts the kept wires back before it routes.
if {$repair_mode ne "none"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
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

# Clear a net's routed wire
proc clear_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route in detail, then repair antennas that the new wires break
proc route_and_repair_antennas {reports} {
  global route_iterations antenna_iterations
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antenna_round 0
  while {[check_antennas -report_file $reports/6_antennas.log] > 0 && $antenna_round < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr antenna_round
  }
}

# Repair on the routed database when anything fails or the level has edits of its own
set edits [llength [info procs level_eco_edits]]
if {$repair_mode eq "none"} {
  puts "eco: repair left out (ECO_REPAIR=0)"
} elseif {[tcl::mathop::+ {*}[dict values $found]] > 0 || $edits} {
  puts "eco: repair mode $repair_mode"
  set start [clock seconds]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_layer_adjustment $layer_adjustment
  remove_fillers

  # Put back the wires kept before extraction
  foreach net [$block getNets] {
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} {
      continue
    }
    clear_wire $net
    [odb::dbWire_create $net] append $kept
    odb::dbWire_destroy $kept
    $net setWireOrdered 0
  }

  # Record pins and placement before any edit
  set before [net_pins $block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }

  # Start incremental global routing
  # Both routers' levels use the incremental mode of the default router, which reads the routed wires as usage.
  # Only the full mode of a level on the three-dimensional router routes globally again afterwards.
  set use_cugr [expr {[info exists global_router] && $global_router eq "cugr"}]
  if {$repair_mode eq "incremental" || !$use_cugr} {
    global_route -start_incremental
  }

  # Apply the level's own edits
  if {$edits} {
    level_eco_edits
  }

  # Repair slew, capacitance, setup and hold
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
  set changed 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {![$net isSpecial]} {
      clear_wire $net
      incr changed
    }
  }
  puts "eco: $changed nets changed by the repairs"

  # End incremental global routing
  # Overflow is allowed here, since the detailed router judges the result and the top routes with some left.
  if {$repair_mode eq "incremental" || !$use_cugr} {
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_congestion.rpt
  }

  if {$repair_mode eq "incremental"} {
    # Route the nets without wires
    # The router keeps every routed net as it is through its first passes and works on it later only where a marker
    # calls for that. A net whose pin lost its access points (DRT-1231) is cleared and the route run again.
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    puts "eco: $unrouted nets to route"
    set access_rounds 0
    while {[catch {route_and_repair_antennas $reports} message]} {
      if {![string match *DRT-1231* $message] || [incr access_rounds] > 3} {
        error $message
      }
      if {[regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        set iterm [$block findITerm $pin_name]
        puts "eco: pin $pin_name without access point; clearing net [[$iterm getNet] getName]"
        clear_wire [$iterm getNet]
      } else {
        puts "eco: a pin without access point; clearing every signal wire"
        foreach net [$block getNets] {
          if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            clear_wire $net
          }
        }
      }
    }
  } else {
    # Route every signal net again from the guides
    # A level on the three-dimensional router routes globally again first.
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        clear_wire $net
      }
    }
    if {$use_cugr} {
      pin_access
      global_route -use_cugr -allow_congestion -verbose
    }
    route_and_repair_antennas $reports
  }
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
  puts "eco: repaired and routed in [expr {([clock seconds] - $start + 30) / 60}] min"

  fill_and_write $fill_cells
  extract_corners $reports/6_eco_after.spef
  report_corners "eco after repair"
  puts "eco: left [join [count_violations] {, }]"
} else {
  puts "eco: nothing to repair"
}
