# Top ECO stage on detoured routes (third ECO pass)
#
# Run are_top_apb closed its two ECO passes at -47.1 ps setup at SS, with 22 slew misses of up to 1.300 ns
# (runs/are_top_apb.rst). Every one of its worst wires was a detour made by the routing stage's global route and kept
# by both passes: net5580, which takes the failing paths from u_ingress.read_index[0] across the lane channel's west
# end, was routed 296.7 um long by the routing stage (117 um between its pins) and 297.0 um after the second pass;
# the nine worst slew nets were 279 to 527 um long for 87 to 161 um between their pins, round u_lane0 by the north
# strip or round u_lane1 by the west strip. Two causes keep a detour once it is made:
# - the ECO passes clear the wire of each net that the repair changed, but the incremental global router keeps such a
#   net's earlier route, so the detailed router laid it again along the same detour: the second pass swapped the Vt
#   of wire5583 and routed net5580 again at 297.0 um;
# - the repair times the nets that it changes on the placement estimate, which knows nothing of the detour.
# Handed to the incremental global router as new nets on the routed database of run are_top_apb, ten of those nets
# came back at 98 to 200 um (net5580 at 149.9 um, lane_res_data[53] at 200.6 um; ad hoc run, 2026-12-26).
#
# This stage therefore:
# - finds every detoured signal net: one of at most four pins whose routed length exceeds one and a half times its
#   pins' half perimeter by more than 20 um. A rectilinear Steiner tree of two or three pins is as long as that half
#   perimeter, and one of four pins at a square's corners one and a half times, so such a length is the router's;
# - clears the detoured nets, hands each to the incremental global router as a new net, and drops its extracted
#   parasitics, so that the repair times it on the placement estimate, as its new route will run;
# - repairs slew, capacitance, setup and hold as the earlier passes do, on the extraction of every other net;
# - hands every net that the repair changed to the router as a new net too, except where a cell only changed its Vt:
#   ASAP7's Vt flavours of a cell share one layout but the implant, so its wires stay as they are;
# - clears the nets of the routing markers that the earlier pass left, and obstructs each marker's box on its layer,
#   grown by 0.3 um, while the nets route again;
# - routes the cleared nets in detail, fills, and reports the extracted figures and the renewed detours' lengths.

# ECO_INPUT names the database read, ECO_OUTPUT the database written, ECO_STAGE the prefix of the stage's reports,
# ECO_MARKERS the earlier pass's marker report. ECO_STOP=groute ends the stage after the global route, with every net
# timed on its global route, and writes no database: a judgement before the detailed route, not a result.

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
proc stage_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_input [stage_setting ECO_INPUT 6_eco_pass2]
set eco_output [stage_setting ECO_OUTPUT 6_eco]
set eco_stage [stage_setting ECO_STAGE 6_eco3]
set eco_markers [stage_setting ECO_MARKERS 6_eco_drc.rpt]
set eco_stop [stage_setting ECO_STOP ""]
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
set microns [$block getDbUnitsPerMicron]

# Detour limits: a routed length over this factor of the pins' half perimeter plus this many um, on nets of at most
# this many pins
set detour_factor 1.5
set detour_allowance 20.0
set detour_max_pins 4

# Take out the filler cells before any parasitics are read (see the earlier passes' stage)
remove_fillers

# Keep each routed wire in its net's global wire, since extraction rewrites every wire in its own order and the
# detailed router reads those wires back wrongly (see the lanes' ECO stage); they are put back before routing.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
  }
}

# Extract and read at both corners, the placement estimate set first for the nets that the repair builds
define_process_corner -ext_model_index 0 X
proc read_extraction {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/${eco_stage}_before.spef
read_extraction $reports/${eco_stage}_before.spef
report_corners "eco before repair"

# Count what extracted timing finds
proc count_violations {} {
  return [list setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}
puts "eco: found [join [count_violations] {, }]"

# A pin's place in database units: the middle of its shapes, or of its cell
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A net's pins' half perimeter in um
proc half_perimeter {net} {
  global microns
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
}

# Wire lengths of every net in um, from the router's own report, keyed by name without escapes: the detailed
# route's (drt) or the global route's (grt)
# Names are compared without their escapes, since the database keeps bus brackets escaped and the reports vary.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
proc wire_lengths {kind file} {
  utl::redirectStringBegin
  report_wire_length -net [get_nets *] -file $file [expr {$kind eq "drt" ? "-detailed_route" : "-global_route"}]
  utl::redirectStringEnd
  set lengths [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {![regexp {^(drt|grt): (\S+) ([0-9.]+) ([0-9]+)\s*$} $line - tool name length pins]} {
      error "eco: unread line in $file: $line"
    }
    if {$tool eq $kind} {
      dict set lengths [plain_name $name] $length
    }
  }
  close $channel
  return $lengths
}

# Find the detoured nets
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && $pins <= $detour_max_pins} {
    lappend signal_nets $net
  }
}
set lengths [wire_lengths drt $reports/${eco_stage}_lengths.csv]
set detoured {}
set detoured_length 0.0
set detoured_half_perimeter 0.0
foreach net $signal_nets {
  set key [plain_name [$net getName]]
  if {![dict exists $lengths $key]} {
    error "eco: no routed length reported for [$net getName]"
  }
  set length [dict get $lengths $key]
  set span [half_perimeter $net]
  if {$length > $detour_factor * $span + $detour_allowance} {
    lappend detoured $net
    set detoured_length [expr {$detoured_length + $length}]
    set detoured_half_perimeter [expr {$detoured_half_perimeter + $span}]
    puts [format "eco: detoured net %s, %.1f um routed for %.1f um between its pins" [$net getName] $length $span]
  }
}
puts [format "eco: %d detoured nets of %d routed signal nets with at most %d pins, %.1f um routed for %.1f um between their pins" \
  [llength $detoured] [llength $signal_nets] $detour_max_pins $detoured_length $detoured_half_perimeter]

# Record each net's pins with their cells' footprints and places
# A cell's Vt flavours share one footprint, so a Vt swap leaves its pins, and the wires to them, as they were.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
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

# Hand a net to the incremental global router as a new net of the same name, type and pins
# The router keeps the route of a net that stays, even with its wire cleared; a new net gets a route of its own.
# The pins move to the new net before the old one goes: destroying the net first and creating it again after
# stopped the global router at the end of its incremental route (GRT-0042, "Pin  does not have geometries in a valid
# routing layer", with no pin named), and this order passed (ad hoc runs of this stage on the database of run
# are_top_apb, 2026-12-26). The cause of that error was not found.
proc renew_net {net} {
  set block [$net getBlock]
  set name [$net getName]
  set sig_type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set renewed [odb::dbNet_create $block "${name}_renewed"]
  if {$renewed eq "NULL"} {
    error "eco: cannot create a net beside $name"
  }
  $renewed setSigType $sig_type
  foreach iterm $iterms {
    $iterm connect $renewed
  }
  foreach bterm $bterms {
    $bterm connect $renewed
  }
  odb::dbNet_destroy $net
  if {![$renewed rename $name]} {
    error "eco: cannot rename the renewed net of $name"
  }
  return $renewed
}

# Signal nets named in a detailed router's marker report
proc marker_nets {block report} {
  set names {}
  if {![file exists $report]} {
    error "eco: marker report $report not found"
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

# Marker boxes of a detailed router's report, in database units with their layers
proc marker_boxes {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found {}
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline \
    {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}] $layer]
    if {$box ni $found} {
      lappend found $box
    }
  }
  return $found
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

# The extraction without some nets, for the timer to estimate them on placement
# The name map and each net's section are kept or dropped whole; every other line is copied.
proc spef_without {spef names out} {
  set drop [dict create]
  foreach name $names {
    dict set drop [plain_name $name] 1
  }
  set in [open $spef]
  set result [open $out w]
  set dropped_indices [dict create]
  set section header
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*(\d+) (\S+)$} $line - index name]} {
      if {[dict exists $drop [plain_name $name]]} {
        dict set dropped_indices $index 1
      }
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      regexp {^\*D_NET \*(\d+) } $line - index
      set skipping [dict exists $dropped_indices $index]
      incr dropped $skipping
    }
    if {!$skipping} {
      puts $result $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $result
  if {$dropped != [llength $names]} {
    error "eco: dropped $dropped nets from the extraction, for [llength $names] named"
  }
}

puts "eco: repair"
set start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# Twice each layer's track count, as in the earlier passes (flow/top/eco_stage.tcl)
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

global_route -start_incremental

set port_count [llength [$block getBTerms]]
set detoured_names_before [lmap net $detoured {$net getName}]

# Hand the detoured nets to the router as new nets, and time them on the placement estimate
set detoured_names [lsort -unique $detoured_names_before]
set renew_names $detoured_names
set renewed_ports 0
foreach name $renew_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name to renew not found"
  }
  incr renewed_ports [llength [$net getBTerms]]
  clear_wire $net
  renew_net $net
}
puts "eco: [llength $renew_names] nets renewed ([llength $detoured] detoured), $renewed_ports of their pins ports"
# Reading the extraction leaves the renewed nets without parasitics until the repair estimates them, so no figure
# is reported here: the repair reports its own.
spef_without $reports/${eco_stage}_before.spef $detoured_names $reports/${eco_stage}_kept.spef
read_extraction $reports/${eco_stage}_kept.spef

# Repair slew, capacitance, setup and hold, hold with the lanes' hold uncertainty (see the earlier passes)
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
set lane_clock_pins [set_lane_hold_uncertainty]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $lane_clock_pins
report_corners "eco after repair, changed nets on the placement estimate"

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

# Hand every net whose pins changed or moved to the router as a new net
set changed 0
set renewed [dict create]
foreach name $detoured_names {
  dict set renewed $name 1
}
dict for {name terms} [net_pins $block] {
  if {[dict exists $renewed $name] || ([dict exists $before $name] && [dict get $before $name] eq $terms)} {
    continue
  }
  set net [$block findNet $name]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    clear_wire $net
    if {[dict exists $before $name]} {
      renew_net $net
    }
    dict set renewed $name 1
    incr changed
  }
}
puts "eco: $changed nets changed by the repairs"

# Clear the nets of the earlier pass's markers, and obstruct each marker while the nets route again
set marked [marker_nets $block $reports/$eco_markers]
foreach name $marked {
  set net [$block findNet $name]
  if {![dict exists $renewed $name]} {
    clear_wire $net
    renew_net $net
    dict set renewed $name 1
  }
}
puts "eco: [llength $marked] nets with routing markers renewed: [join $marked {, }]"
set obstructions {}
set grow [expr {round(0.3 * $microns)}]
foreach marker [marker_boxes $block $reports/$eco_markers] {
  lassign $marker x0 y0 x1 y1 layer_name
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "eco: marker layer $layer_name not in the technology"
  }
  set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  puts "eco: obstruction on $layer_name over [join [lmap v $box {format %.3f [expr {double($v) / $microns}]}] { }] um"
}
puts "eco: [llength $obstructions] obstructions over markers"

# Every port stays
if {[llength [$block getBTerms]] != $port_count} {
  error "eco: [llength [$block getBTerms]] ports left of $port_count"
}

# End incremental global routing; overflow is allowed, since the detailed router judges the result
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_stage}_congestion.rpt

# The renewed nets' global routes against their pins
set guide_lengths [wire_lengths grt $reports/${eco_stage}_guides.csv]
set total 0.0
set total_span 0.0
set over 0
set routed 0
dict for {name -} $renewed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set key [plain_name $name]
  if {![dict exists $guide_lengths $key]} {
    continue
  }
  incr routed
  set length [dict get $guide_lengths $key]
  set span [half_perimeter $net]
  set total [expr {$total + $length}]
  set total_span [expr {$total_span + $span}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins <= $detour_max_pins && $length > $detour_factor * $span + $detour_allowance} {
    incr over
    puts [format "eco: global route of %s %.1f um for %.1f um between its pins" $name $length $span]
  }
}
puts [format "eco: %d renewed nets with global routes, %.1f um for %.1f um between their pins, %d over the detour limit" \
  $routed $total $total_span $over]

# Judge the stage on the global routes before the detailed route (ECO_STOP=groute): every net on its global route
if {$eco_stop eq "groute"} {
  estimate_parasitics -global_routing
  report_corners "eco on the global routes"
  puts "eco: on the global routes, [join [count_violations] {, }]"
  puts "eco: stopped after the global route (ECO_STOP=groute)"
  exit 0
}

# Route the nets without wires
# A pin that loses its access points stops the router (DRT-1231); the nets on that pin's cell are cleared, routed
# globally again, and the route rerun (see the earlier passes' stage).
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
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

# Fill, connect the supplies and write the database before extraction rewrites the wires
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/$eco_output.odb

# Figures on the new routes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/${eco_stage}_after.spef
read_extraction $reports/${eco_stage}_after.spef
report_corners "eco after repair"
puts "eco: left [join [count_violations] {, }]"

# The detoured nets' new routes
set lengths [wire_lengths drt $reports/${eco_stage}_lengths_after.csv]
set total 0.0
set over 0
set routed_names $detoured_names_before
foreach name $routed_names {
  set net [$block findNet $name]
  set length [dict get $lengths [plain_name $name]]
  set span [half_perimeter $net]
  set total [expr {$total + $length}]
  if {$length > $detour_factor * $span + $detour_allowance} {
    incr over
    puts [format "eco: %s still routed %.1f um for %.1f um between its pins" $name $length $span]
  }
}
puts [format "eco: the %d detoured nets that stay routed %.1f um, %d still over the detour limit" [llength $routed_names] $total $over]
