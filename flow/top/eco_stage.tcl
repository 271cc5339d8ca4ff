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
# - hold is repaired with the lanes' hold uncertainty of the repair at global route, taken off again before the
#   figures are reported.
#
# ECO_REPAIR=0 (make's TOP_ECO_REPAIR) leaves the repair out and keeps the filled routed database.
#
# A second pass runs the same stage again, in a session of its own, on the first pass's database (make's
# TOP_ECO_PASSES=2): ECO_INPUT names the database read, ECO_STAGE the database written and the prefix of the stage's
# reports, and ECO_MARKERS the marker report whose nets are routed again. ECO_EDGE_OBSTRUCTIONS=1 puts a routing
# obstruction over each of those markers that lies at a lane's edge while the nets route again; the second pass sets
# it, since its markers are those that the first pass left after routing their nets anew. ECO_CLOCK_DETOURS=1 routes
# anew the clock nets whose global route strays from their pins' bounding box; the second pass sets it too.

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
proc stage_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_input [stage_setting ECO_INPUT 5_route]
set eco_stage [stage_setting ECO_STAGE 6_eco]
set eco_markers [stage_setting ECO_MARKERS 5_route_drc.rpt]
set edge_obstructions [expr {[stage_setting ECO_EDGE_OBSTRUCTIONS 0] eq "1"}]
set clock_detours [expr {[stage_setting ECO_CLOCK_DETOURS 0] eq "1"}]
open_corners $::env(BUILD_DIR)/$eco_input.odb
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
  global eco_stage
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $::env(BUILD_DIR)/$eco_stage.odb
}
if {!$repair} {
  fill_and_write $fill_cells
}

# Take out the filler cells of an earlier ECO pass before any parasitics are read
# Removed after the extracted parasitics were read, they stopped the repair (EST-0104, inconsistent parasitics
# state): an ad hoc probe on the database of run are_top_gc_eco met that error with the fillers removed after reading
# and passed the repair with them removed first (2026-12-26). The routing stage's database has no fillers.
if {$repair} {
  remove_fillers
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

# Clear the clock nets whose global route leaves their pins' bounding box by more than 15 um (ECO_CLOCK_DETOURS=1)
# In run are_top_gc_eco two branch nets of the west strip's tree, driven from the channel east of the lower west
# history macro, were routed round that macro on M4 instead of over it: clknet_5_5_0_clk_regs_west 170.1 um and
# clknet_5_4_0_clk_regs_west 137.9 um against 59.6 and 56.3 um half perimeters, their guides spanning boxes of 97.5
# and 74.2 um half perimeter. The port registers below them came 64 of 810 more than 58.8 ps after the mean
# (sign-off top_gc2), where the clock tree stage's estimate had them all within 28.2 ps (ad hoc probes). Cleared
# before extraction, such a net is timed by the repair on the placement estimate, and it is routed anew once
# incremental global routing starts.
set detoured_clocks {}
if {$repair && $clock_detours} {
  set microns [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set guides [$net getGuides]
    if {[llength $xs] < 2 || ![llength $guides]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set pins_half_perimeter [expr {$x1 - $x0 + $y1 - $y0}]
    foreach guide $guides {
      set box [$guide getBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set guides_half_perimeter [expr {$x1 - $x0 + $y1 - $y0}]
    if {$guides_half_perimeter - $pins_half_perimeter > 15 * $microns} {
      lappend detoured_clocks $net
      odb::dbWire_destroy [$net getWire]
      puts [format "eco: clock net %s cleared, its guides %.1f um round its pins' %.1f um" [$net getName] \
        [expr {double($guides_half_perimeter) / $microns}] [expr {double($pins_half_perimeter) / $microns}]]
    }
  }
  puts "eco: [llength $detoured_clocks] detoured clock nets cleared"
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
extract_corners $reports/${eco_stage}_before.spef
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

# Hand each cleared clock net to the incremental global router as a new net of the same name and pins
# Its guides stay the router's route of the net until the net goes: taking a sink off and putting it back left
# clknet_5_5_0_clk_regs_west with the same 117 guides (ad hoc run on the database of run are_top_gc_eco). A new net
# leaves its parasitics invalid, and the resizer refuses to start with any left so (EST-0104), so the placement
# estimate is set again and the extraction read again over it, as before.
# Each is handed to the router as a new net with the same pins: the new net is made first and takes the pins, and the
# old one goes after. Destroying a net destroys its ports with it, so the earlier order (destroy, then make and
# connect) lost the clock port clk when its net was detoured, and the repair that followed crashed in the timer
# (signal 11 in sta::Search::arrivalsChanged, run are_top_clamps).
foreach net $detoured_clocks {
  set name [$net getName]
  set renewed [odb::dbNet_create $block "${name}_renewed"]
  if {$renewed eq "NULL"} {
    error "eco: cannot create a net beside $name"
  }
  $renewed setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm connect $renewed
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $renewed
  }
  odb::dbNet_destroy $net
  if {![$renewed rename $name]} {
    error "eco: cannot rename the renewed net of $name"
  }
}
if {[llength $detoured_clocks]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/${eco_stage}_before.spef
  }
}

# Repair slew, capacitance, setup and hold
# Hold is repaired with the uncertainty of the repair at global route, at the lanes' clock pins and at the registers
# that the lanes' outputs reach, since the lanes' timing model hides some of their hold on both sides
# (flow/top/cts.tcl); it is taken off before anything is reported.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
set lane_clock_pins [set_lane_hold_uncertainty]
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

# Clear the wires of the nets that the routing stage, or the earlier pass, left with markers
set marked [marker_nets $block $reports/$eco_markers]
foreach name $marked {
  clear_wire [$block findNet $name]
}
puts "eco: [llength $marked] nets with routing markers cleared: [join $marked {, }]"

# Markers within 0.5 um of a lane's edge, from a detailed router's marker report, as boxes in database units with
# their layers
# In run are_top_gc_eco the routing stage left a short on M6 where acc_data[64] drops from M7 along u_lane1's west
# edge onto the end of one of the lane's M6 VDD straps, and the first ECO pass, which routed that net anew, left the
# same short (sign-off top_gc2).
proc lane_edge_markers {block report distance} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($distance * $dbu)}]
  set found {}
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "are_lane"} {
      lappend lanes [$inst getBBox]
    }
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline \
    {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    set bx0 [expr {round($x0 * $dbu)}]
    set by0 [expr {round($y0 * $dbu)}]
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    foreach box $lanes {
      set near_x [expr {abs($bx0 - [$box xMin]) <= $margin || abs($bx1 - [$box xMax]) <= $margin}]
      set near_y [expr {abs($by0 - [$box yMin]) <= $margin || abs($by1 - [$box yMax]) <= $margin}]
      set inside_x [expr {$bx1 >= [$box xMin] - $margin && $bx0 <= [$box xMax] + $margin}]
      set inside_y [expr {$by1 >= [$box yMin] - $margin && $by0 <= [$box yMax] + $margin}]
      if {(($near_x && $inside_y) || ($near_y && $inside_x)) && [list $bx0 $by0 $bx1 $by1 $layer] ni $found} {
        lappend found [list $bx0 $by0 $bx1 $by1 $layer]
      }
    }
  }
  return $found
}

# Obstruct each such marker, grown by 0.3 um, on its layer while the nets route again (ECO_EDGE_OBSTRUCTIONS=1)
set obstructions {}
if {$edge_obstructions} {
  set grow [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  foreach marker [lane_edge_markers $block $reports/$eco_markers 0.5] {
    lassign $marker x0 y0 x1 y1 layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco: marker layer $layer_name not in the technology"
    }
    set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    set microns [$block getDbUnitsPerMicron]
    puts "eco: obstruction on $layer_name over [join [lmap v $box {expr {double($v) / $microns}}] { }] um"
  }
  puts "eco: [llength $obstructions] obstructions at lane edges"
}

# End incremental global routing
# Overflow is allowed, since the detailed router judges the result and the top routes with some left.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_stage}_congestion.rpt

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

# Keep the repaired, globally routed database for inspection; the stage's result is $eco_stage.odb
write_db $::env(BUILD_DIR)/${eco_stage}_repaired.odb
proc route_and_repair_antennas {reports} {
  global route_iterations antenna_iterations eco_stage
  detailed_route -output_drc $reports/${eco_stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antenna_round 0
  while {[check_antennas -report_file $reports/${eco_stage}_antennas.log] > 0 && $antenna_round < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $reports/${eco_stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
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
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_stage}_congestion.rpt
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
puts "eco: repaired and routed in [expr {([clock seconds] - $start + 30) / 60}] min"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

fill_and_write $fill_cells
extract_corners $reports/${eco_stage}_after.spef
report_corners "eco after repair"
puts "eco: left [join [count_violations] {, }]"
