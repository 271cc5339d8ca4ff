# Top ECO stage on the routed database
#
# The routing stage routes the repaired netlist globally again, and that route detours what crosses the south strip
# under u_lane1: run are_top_reroute read +10.5 ps setup at SS on the repair's own routes, -240.2 ps on the new global
# route and -504.3 ps once extracted, with 1,174 slew misses (runs/are_top_reroute.rst). Its worst path ends in a BUFx3
# that drives 124.8 fF of detoured wire. This stage repairs on the extracted route, as a scripted ECO on the routed
# database, and routes in detail only the nets that the repairs changed, together with the nets that the routing
# stage left shorted.
#
# It follows the lanes' ECO stage (flow/common/eco.tcl) with three differences for the top:
# - a pin that loses its access points (DRT-1231) is found in the router's output, captured as it prints, since the
#   error that the router raises carries only its code; the shared stage's match on the message never succeeds, and
#   it then clears every signal wire (run are_top_eco3, stopped after 2 hours in the router). The session's log is no
#   help here: the error line reaches it only as the session ends;
# - the nets of the routing stage's remaining markers are routed again with the repairs' nets;
# - hold is repaired with the lanes' clock pin uncertainty of the repair at global route, taken off again before the
#   figures are reported.
#
# ECO_REPAIR=0 (make's TOP_ECO_REPAIR) leaves the repair out and keeps the filled routed database.

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/5_route.odb
source $::env(LEVEL_DIR)/cts.tcl
source $::env(LEVEL_DIR)/route.tcl
source $::env(LEVEL_DIR)/eco.tcl
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set repair [expr {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0")}]

# Fill the rows, connect the supplies and write the database
# The database is written before any extraction, since extraction rewrites every routed wire in its own order. With
# the repair, the stage writes it only at its end, so that a stopped repair leaves no database that make would take
# for the stage's result.
proc fill_and_write {fill_cells} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $::env(BUILD_DIR)/6_eco.odb
}
if {!$repair} {
  fill_and_write $fill_cells
}

# Extract parasitics and read them at both corners
# The placement estimate is set first: the SPEF then times every net, and the resizer still has the estimate by
# which it builds new buffer trees. Without it every rebuffering of a net failed (RSZ-0075, makeBufferedNet) and the
# setup repair on this database stopped at -273.5 ps at SS; with it, an ad hoc repair on the same extraction
# (no routing) reached +20.3 ps, the setup margin (2026-12-25, runs/are_top_eco.rst).
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Keep each routed wire in its net's global wire
# Extraction rewrites every wire in its own order, and the detailed router reads those wires back wrongly (see the
# lanes' ECO stage). The repair puts the kept wires back before it routes.
if {$repair} {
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
puts "eco: found [join [count_violations] {, }]"
# The stage is the session's main script, where return is an error, so the session ends here instead.
if {!$repair} {
  puts "eco: repair left out (ECO_REPAIR=0)"
  exit 0
}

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

# Signal nets named in a detailed router's marker report
proc marker_nets {block report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

# Pins that the router reported without an access point, in its captured output
proc pins_without_access {text} {
  set pins {}
  foreach {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {$pin_name ni $pins} {
      lappend pins $pin_name
    }
  }
  return $pins
}

# Cells whose outlines come within a distance in um of a cell's
proc cells_near {block cell distance} {
  set margin [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set near {}
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
      lappend near $other
    }
  }
  return $near
}

puts "eco: repair"
set start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The incremental global routes of this stage count twice each layer's track count, as the repair at global route
# does (flow/top/route_repair.tcl). They read every routed wire as usage, and with the routing stage's reserve on top
# the changed nets met overflow and took long detours: on the repair of 8218960, 469 of 2,057 changed nets had
# guides more than 50 um over their pins' half perimeter (128,027 um in all, 1,617 overflow); at twice the count, 255
# nets (70,068 um) and no overflow, and an ad hoc detailed route of those guides ended iteration 0 with 20,778
# markers against 27,048 for the reserve's (runs/are_top_eco.rst).
set_layer_adjustment {M2-M7 -1.0}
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

# Start incremental global routing on the default router, which reads the routed wires as usage
global_route -start_incremental

# Repair slew, capacitance, setup and hold
# Hold is repaired with the uncertainty at the lanes' clock pins of the repair at global route, since the lanes'
# timing model hides some of their hold (flow/top/cts.tcl); it is taken off before anything is reported.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == are_lane"] -filter "name == clk"]
set_clock_uncertainty -hold $lane_hold_uncertainty $lane_clock_pins
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $lane_clock_pins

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

# Clear the wires of the nets that the routing stage left with markers
set marked [marker_nets $block $reports/5_route_drc.rpt]
foreach name $marked {
  clear_wire [$block findNet $name]
}
puts "eco: [llength $marked] nets with routing markers cleared: [join $marked {, }]"

# End incremental global routing
# Overflow is allowed, since the detailed router judges the result and the top routes with some left.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_congestion.rpt

# Route the nets without wires
# The router keeps every routed net and works on it only where a marker calls for that. A pin that loses its access
# points stops it (DRT-1231); the nets on that pin's cell are cleared, routed globally again, and the route rerun.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

# Keep the repaired, globally routed database for inspection; the stage's result is 6_eco.odb
write_db $::env(BUILD_DIR)/6_eco_repaired.odb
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
set access_rounds 0
set access_pins {}
while 1 {
  utl::teeStringBegin
  set failed [catch {route_and_repair_antennas $reports} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || [incr access_rounds] > 4} {
    error $message
  }
  set pins [pins_without_access $output]
  if {![llength $pins]} {
    error "eco: DRT-1231 without a pin named in the router's output"
  }
  global_route -start_incremental
  foreach pin_name $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: pin $pin_name of DRT-1231 not found"
    }
    # The first time, the nets on the pin's cell; again, those on every cell within 2 um of it as well
    set cells [list [$iterm getInst]]
    if {[dict exists $access_pins $pin_name]} {
      set cells [cells_near $block [$iterm getInst] 2.0]
    }
    dict incr access_pins $pin_name
    foreach cell $cells {
      foreach cell_iterm [$cell getITerms] {
        set net [$cell_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          puts "eco: pin $pin_name without access point; clearing net [$net getName]"
          clear_wire $net
        }
      }
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_congestion.rpt
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
puts "eco: repaired and routed in [expr {([clock seconds] - $start + 30) / 60}] min"

fill_and_write $fill_cells
extract_corners $reports/6_eco_after.spef
report_corners "eco after repair"
puts "eco: left [join [count_violations] {, }]"
