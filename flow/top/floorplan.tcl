# Top level floorplan

# Shape settings
# Over a lane the top has only M7, which runs vertically, so every horizontal bus runs on M4 and M6 in a strip or
# channel. The south strip and the channel above u_lane1 are sized for the lane ports they carry at 70% use of those
# tracks. The west strip holds the port band, the scale macro's column, the two history columns and the channel
# between them, whose rows take the history datapath at the macro pins, and a corridor of rows under the columns. The port band holds the stream ports' buffers and output registers beside
# their pins, which the placement stage puts there. The channels between the lanes of the south arm carry no bus and
# are kept to the row halos and the lanes' supply straps. Macros and lanes stand on the routing
# grid of M4 and M5, so that every pin has its track.
set bus_layers {M4 M6}
set track_use 0.7
set channel_limit 12.0
set port_band 10.8
set macro_channel 10.8
set lane_mouth 5.4
set arm_channel 4.32
set row_halo 1.08
set edge_margin 1.08
set lane_x_step 0.432
set lane_y_step 2.16
set track_grid 0.048

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set site NULL
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top: no master $name is loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Find the lanes and macros
# Lane k is the instance whose name holds the index k, so u_lane0 to u_lane3 of the plan map by that index.
lassign [master_size are_lane] lane_width lane_height
lassign [master_size fakeram_256x128] history_width history_height
lassign [master_size fakeram7_256x32] scale_width scale_height
array set lane_by_index {}
foreach inst [instances_of are_lane] {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "top: lane [$inst getName] carries no index"
  }
  set lane_by_index($index) $inst
}
if {[lsort [array names lane_by_index]] ne {0 1 2 3}} {
  error "top: expected lanes 0 to 3, found [lsort [array names lane_by_index]]"
}
set history_macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
  [instances_of fakeram_256x128]]
set scale_macros [instances_of fakeram7_256x32]
if {[llength $history_macros] != 4 || [llength $scale_macros] != 1} {
  error "top: expected 4 history macros and 1 scale macro"
}
set scale_macro [lindex $scale_macros 0]

# Count the lane's signal ports
set lane_ports 0
foreach mterm [[$db findMaster are_lane] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr lane_ports
  }
}

# Horizontal capacity per micron of strip
set tracks_per_um 0.0
foreach layer_name $bus_layers {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [ord::dbu_to_microns [$layer getPitch]]}]
}
set nets_per_um [expr {$track_use * $tracks_per_um}]

# Size the south strip and the channel above u_lane1
# At its west end the south strip carries the ports of the three lanes in the south arm; the channel carries u_lane0's.
set south_strip [snap_up [expr {3 * $lane_ports / $nets_per_um}] $lane_y_step]
set lane_channel [snap_up [expr {$lane_ports / $nets_per_um}] $lane_y_step]
if {$lane_channel > $channel_limit} {
  error "top: the channel above u_lane1 needs [format %.2f $lane_channel] um, over the $channel_limit um limit"
}

# Size the west strip
# The scale macro stands upright in a column of its own between the port band and the history columns: turned on its
# side, its pin rd_out[0] has no access point (the M4 pin stands 24 nm beside the macro's VSS strip, and only an M4
# wire along the track, upright, reaches it). Its pins face west into the port band.
set scale_column [snap_up [expr {$scale_width + $row_halo}] $lane_x_step]
# Between the east history column and the lanes a strip of rows (the lane mouth) takes the descent of the nets that
# cross the columns on M6 into the channel, the corridor and the south strip. With only the row halo there
# (are_top_route_first), the first routing pass left 600 of its 5,583 markers in x = 65 to 67 um, the 1.3 um between
# the column and the lanes, where M6 came down to M4 at the channel's mouth and the corridor's east end.
set west_strip [snap_up [expr {$port_band + $scale_column + 2 * $history_width + $macro_channel + $lane_mouth}] $lane_x_step]
puts [format "top: %d lane ports, %.1f nets/um on %s; west strip %.3f, south strip %.2f, lane channel %.2f, arm channels %.2f um" \
  $lane_ports $nets_per_um $bus_layers $west_strip $south_strip $lane_channel $arm_channel]

# Place the lanes as an inner L
# u_lane1 stands at the corner, u_lane0 north of it in the west arm, u_lane2 and u_lane3 east of it in the south arm.
# All stand R0, so their pins on the south edge face the south strip, or the channel for u_lane0.
set core_x $edge_margin
set core_y $edge_margin
set lane_x(1) [snap_up [expr {$core_x + $west_strip}] $lane_x_step]
# u_lane1 stands higher than the south arm's lanes
# Under u_lane1 the south strip also carries the top's own nets between the west strip and the south strip, which
# sizing from the lanes' ports leaves out. On the route of are_top_reroute, where all three lanes stood at the same
# height, a cut across the strip at x = 75 um (its west end, under u_lane1) crossed 854 routed wires on M4 and M6,
# with M4 at 86% of its tracks, while 353 of the 849 nets between the two strips took detours of 50 to 500 um round
# by the channel, over the lanes on M7 and along the north edge. East of u_lane1 the strip was half used at most.
# So the strip under u_lane1 is sized for those 1,207 crossings at the strip's track use, and u_lane1 with u_lane0
# above it stands that much higher; the corridor under the history columns, which stay flush with the core's top,
# grows by the same height. The south arm's lanes keep the strip sized from their ports.
set corner_crossings 1207
set corner_strip [snap_up [expr {$corner_crossings / $nets_per_um}] $lane_y_step]
if {$corner_strip < $south_strip} {
  set corner_strip $south_strip
}
puts [format "top: strip under u_lane1 %.2f um for %d crossings" $corner_strip $corner_crossings]
set lane_y(1) [expr {$core_y + $corner_strip}]
set lane_x(0) $lane_x(1)
set lane_y(0) [expr {$lane_y(1) + $lane_height + $lane_channel}]
set lane_x(2) [snap_up [expr {$lane_x(1) + $lane_width + $arm_channel}] $lane_x_step]
set lane_y(2) [expr {$core_y + $south_strip}]
set lane_x(3) [snap_up [expr {$lane_x(2) + $lane_width + $arm_channel}] $lane_x_step]
set lane_y(3) $lane_y(2)

# Derive the L outline
# The core follows the lanes' outer edges; the die adds the edge margin all round. The notch is the northeast corner
# beyond u_lane0 and above u_lane2 and u_lane3.
set core_east [expr {$lane_x(3) + $lane_width}]
set core_north [expr {$lane_y(0) + $lane_height}]

# The history columns open at the channel's height
# Each column's two macros stand apart by the channel above u_lane1, at its height, so that M2 and M4 run from the
# port band and the macro channel straight into the lane channel, besides M6 over the macros. With the columns
# flush with the core's top and 0.576 um apart, the channel's west end was the bottleneck of the west strip's way
# east: after the ECO stage of run are_top_eco2, nets of 26 to 41 um between the macro channel and the lane channel
# at its height routed 490 to 520 um, and in the floorplan trial are_top_corner_trial the hottest gcells of the global
# route stood there (M4 at 103% of its tracks). The core's top rises until the upper macros fit above the channel.
set history_gap_bottom [expr {$lane_y(1) + $lane_height}]
set history_gap_top $lane_y(0)
set column_bottom [expr {floor(($history_gap_bottom - $history_height) / $track_grid) * $track_grid}]
set column_upper [expr {ceil($history_gap_top / $track_grid - 1e-9) * $track_grid}]
set history_north [expr {$column_upper + $history_height + $row_halo}]
if {$history_north > $core_north} {
  set core_north [expr {$core_y + [snap_up [expr {$history_north - $core_y}] $lane_y_step]}]
}
puts [format "top: history columns open from %.3f to %.3f um; core top %.3f um" $history_gap_bottom $history_gap_top $core_north]
# The upper arm reaches east over the channel between u_lane1 and u_lane2, so that the channel above u_lane1 opens
# at its east end into that channel along its full width: ending at u_lane0's edge, the two met at a corner of about
# 1 um, where the first routing pass left 548 markers (are_top_route_first).
set notch_x $lane_x(2)
set notch_y [expr {$lane_y(2) + $lane_height}]
set die_east [expr {$core_east + $edge_margin}]
set die_north [expr {$core_north + $edge_margin}]
set die_notch_x [expr {$notch_x + $edge_margin}]
set die_notch_y [expr {$notch_y + $edge_margin}]
set die_outline [list 0 0 $die_east 0 $die_east $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_north 0 $die_north]
set core_outline [list $core_x $core_y $core_east $core_y $core_east $notch_y $notch_x $notch_y $notch_x $core_north \
  $core_x $core_north]
puts "top: die L [join [lmap value $die_outline {format %.3f $value}] { }]"

# Create the die, rows and tracks
# OpenROAD takes a rectilinear die: rows, pins and the grid follow the L, so the notch needs no blockage.
initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Fix the lanes
foreach index {0 1 2 3} {
  set name [$lane_by_index($index) getName]
  place_macro -macro_name $name -location [list $lane_x($index) $lane_y($index)] -orientation R0 -exact
  $lane_by_index($index) setPlacementStatus FIRM
  puts [format "top: u_lane%d is %s at %.3f %.3f R0" $index $name $lane_x($index) $lane_y($index)]
}

# Keep the top's wires off the lanes' edges
# The lanes' M6 supply straps run to their west and east edges, and their obstructions cover M1 to M6. With nothing
# between, the router of run are_top_route_repair ran top wires along the edges and left its last markers there: an
# M2 spacing marker at u_lane1's west edge, M6 shorts of two nets with VDD_LANE at u_lane0's west edge, and a short
# of amax_tx_valid with VSS 1.6 um inside u_lane1's west edge. A routing keep-out of lane_keepout on M2 to M6 now
# runs outside each lane's west and east edges, and outside the north edge where no channel runs, so that a wire
# next to a lane keeps its spacing to the lane. The south edges hold the lanes' pins and stay open, as does
# u_lane1's north edge, the channel's south side. The keep-out lies within the row halo, so no cell pin loses access.
# u_lane1's west edge has none: there the keep-out narrowed the 5.7 um gap to the east history column, where top nets
# from the west strip climb to M7 on their way to the south strip, and all 33 markers of run are_top_keepout (sign-off
# top_rec4) stood in it, with their via stacks' M6 landings on the lane's VSS strap.
set lane_keepout 0.3
set keepout_layers {M2 M3 M4 M5 M6}
set keepouts 0
foreach index {0 1 2 3} {
  set x0 $lane_x($index)
  set y0 $lane_y($index)
  set x1 [expr {$x0 + $lane_width}]
  set y1 [expr {$y0 + $lane_height}]
  set boxes [list [list $x1 $y0 [expr {$x1 + $lane_keepout}] $y1]]
  if {$index != 1} {
    lappend boxes [list [expr {$x0 - $lane_keepout}] $y0 $x0 $y1]
  }
  if {$index != 1} {
    lappend boxes [list [expr {$x0 - $lane_keepout}] $y1 [expr {$x1 + $lane_keepout}] [expr {$y1 + $lane_keepout}]]
  }
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] bx0 by0 bx1 by1
    foreach layer_name $keepout_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $bx0 $by0 $bx1 $by1
      incr keepouts
    }
  }
}
puts "top: $keepouts routing keep-outs of $lane_keepout um along the lanes' edges on $keepout_layers"

# Keep the top's M6 and V6 clear of the lanes' strap ends
# Each lane's M6 supply straps end at its west and east edges. The global route's gcells are 0.57 um wide (the
# guides of run are_top_wire_rules) and need not line up with a lane's edge: u_lane1's west edge at x = 71.28 um lies
# 30 nm inside the gcell from 71.25 to 71.82 um, the router counted that gcell's M6 tracks as free, changed from M6
# to M7 in it, and detailed routing put the M6 end and its V6 inside the lane, on its strap. Every route of this
# floorplan left such a short at x = 71.28 um (runs are_top_clamps and are_top_wire_rules), and the ECO passes moved
# it without clearing it. A keep-out on M6 and V6 of two gcells and more outside each lane's west and east edges
# leaves no free M6 in a gcell that a lane's edge crosses, nor in the gcell beside it, so a top net changes layer
# at least one gcell clear of the lane. M2 to M5, where the nets from the west strip climb, and M7 stay open.
set strap_keepout 1.2
set strap_keepout_layers {M6 V6}
set strap_keepouts 0
set die_x_max [[$block getDieArea] xMax]
foreach index {0 1 2 3} {
  set x0 [ord::microns_to_dbu $lane_x($index)]
  set y0 [ord::microns_to_dbu $lane_y($index)]
  set x1 [expr {$x0 + [ord::microns_to_dbu $lane_width]}]
  set y1 [expr {$y0 + [ord::microns_to_dbu $lane_height]}]
  set width [ord::microns_to_dbu $strap_keepout]
  foreach box [list [list [expr {max(0, $x0 - $width)}] $y0 $x0 $y1] [list $x1 $y0 [expr {min($die_x_max, $x1 + $width)}] $y1]] {
    lassign $box bx0 by0 bx1 by1
    foreach layer_name $strap_keepout_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $bx0 $by0 $bx1 $by1
      incr strap_keepouts
    }
  }
}
puts "top: $strap_keepouts keep-outs of $strap_keepout um beside the lanes' strap ends on $strap_keepout_layers"

# Place the history macros in two columns
# The west column is mirrored and the east one not, so the pins of all four face the channel between them, where the
# history datapath sits. The columns stand at the north end of the west strip, flush with the core's top less the row
# halo, so that a corridor of rows runs under them along the south edge: there the port band, the channel and the
# south strip meet on M2 to M4 and M6. With the columns down to the south edge (run are_top_place_rows), the 1,422
# nets between the channel or port band and the lanes crossed the east column on M6 alone, 1,061 of them with a pin
# below y = 40 um, and the global route overflowed most there.
set column_x(0) [expr {$core_x + $port_band + $scale_column}]
set column_x(1) [expr {$column_x(0) + $history_width + $macro_channel}]
set column_orientation(0) MY
set column_orientation(1) R0
# The two macros of a column stand apart by a gap. Abutted (are_top_route_mouth), the router left an M4 spacing
# marker between the facing pins across the seam in each column, through the last nine iterations. The gap is a
# whole number of M4 tracks, so the upper macro's pins stay on theirs.
if {$column_bottom - $core_y < 10.0} {
  error "top: the corridor under the history columns is under 10 um"
}
foreach inst $history_macros position {0 1 2 3} {
  set column [expr {$position / 2}]
  set macro_y [expr {$position % 2 ? $column_upper : $column_bottom}]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $macro_y] \
    -orientation $column_orientation($column) -exact
  $inst setPlacementStatus FIRM
  puts [format "top: %s at %.3f %.3f %s" [$inst getName] $column_x($column) $macro_y $column_orientation($column)]
}
puts [format "top: corridor of %.2f um under the history columns" [expr {$column_bottom - $core_y}]]

# Place the scale macro upright in its column
# At the north end, beside the west history column's back, with its pins on the west edge facing the port band's
# northern half, where only the ingress port buffers stand. It stands on the M4 grid, so each pin lies on a track.
set scale_x [expr {$core_x + $port_band}]
set scale_y [expr {floor(($core_north - $row_halo - $scale_height) / $track_grid) * $track_grid}]
place_macro -macro_name [$scale_macro getName] -location [list $scale_x $scale_y] -orientation R0 -exact
$scale_macro setPlacementStatus FIRM
puts [format "top: %s at %.3f %.3f R0" [$scale_macro getName] $scale_x $scale_y]

# Place the pins by edge
# Egress takes the lower half of the west edge, nearest the south strip where the egress FIFO gathers the lanes'
# results, and ingress the upper half, on M4 and M6. out_ready comes first, next to the FIFO, since it drives the
# FIFO's pop and the port registers' load enable within the cycle. On the south edge, on M5 and M7,
# the amax port runs under the west strip, then clk and rst_n at the corner of the two strips, then APB, the power
# handshake and irq under u_lane1, and the test pins under u_lane2. Each group is spread evenly over its span, bits in
# order, alternating between the two layers, each pin on a track of its layer.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc spread_pins {names edge layers from to} {
  set tech [ord::get_db_tech]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  set count 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$count % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    if {$edge eq "west"} {
      set pitch [ord::dbu_to_microns [$layer getPitchY]]
      set offset [ord::dbu_to_microns [$layer getOffsetY]]
    } else {
      set pitch [ord::dbu_to_microns [$layer getPitchX]]
      set offset [ord::dbu_to_microns [$layer getOffsetX]]
    }
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer_name -location [list 0 $track] -pin_size [list 0.240 $width] \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $track 0] -pin_size [list $width 0.240] \
        -force_to_die_boundary
    }
    set position [expr {$position + $step}]
    incr count
  }
  puts [format "top: %d pins on the %s edge from %.2f to %.2f um on %s" [llength $names] $edge $from $to $layers]
}

set west_middle [expr {$die_north / 2}]
set south_corner [expr {$core_x + $west_strip}]
set apb_end [expr {$lane_x(1) + $lane_width}]
set test_end [expr {$lane_x(2) + $lane_width}]
spread_pins [port_names {out_ready out_valid out_fmt out_scale* out_tensor* out_offset* out_data*}] west {M4 M6} \
  $core_y [expr {$west_middle - 1}]
spread_pins [port_names {in_valid in_ready in_fmt in_scale* in_tensor* in_offset* in_data*}] west {M4 M6} \
  [expr {$west_middle + 1}] $core_north
spread_pins [port_names {amax_tx_valid amax_tx_ready amax_tx_data* amax_rx_valid amax_rx_ready amax_rx_data*}] south \
  {M5 M7} $core_x [expr {$south_corner - 2}]
spread_pins [port_names {clk rst_n}] south {M5 M7} [expr {$south_corner - 1}] [expr {$south_corner + 1}]
spread_pins [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr pwr_iso_req pwr_iso_ack irq}] \
  south {M5 M7} [expr {$south_corner + 2}] $apb_end
spread_pins [port_names {test_mode scan_en scan_in* scan_out* mbist_en mbist_algo* mbist_done mbist_fail}] south {M5 M7} \
  [expr {$apb_end + 1}] $test_end
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed_pins
  }
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "top: $placed_pins of [llength [$block getBTerms]] pins are placed"
}

# Report the top's free area
set free_area [expr {($die_east * $die_north - ($die_east - $die_notch_x) * ($die_north - $die_notch_y)) \
  - 4 * $lane_width * $lane_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "are_lane"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "top: die %.3f x %.3f um, L area %.0f um2, free area %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_east $die_north [expr {$free_area + 4 * $lane_width * $lane_height}] $free_area $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $free_area}]]
