# Top level placement stage

# This follows the common placement stage, except that the top stitches three chains in two clock domains: chains 0
# and 1 on clk, the west and east halves of its flops, and chain 2 on pclk. The lanes' chains 3 to 6 are their own.
source $::env(COMMON_DIR)/open.tcl
open_stage $::env(BUILD_DIR)/2_scan.odb
source $::env(LEVEL_DIR)/place.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set block [ord::get_db_block]

# Stream ports at their pins
# The stream ports on the west edge arrive or leave 530 ps into the cycle. Placed for wirelength, the port registers
# follow their fan-out east to the lanes and the egress FIFO, up to 400 um from the pins, and the port buffers sit
# anywhere on the line between. Every stream port's buffer therefore stands in the port band at its pin's height, and
# so does each output register, with the inverter or buffer between it and its pin, fixed while the rest is placed
# around them. The input registers stay free: the buffer's wire to one of them has 600 ps and ends at a flop, while
# a register held at the pin drives its whole fan-out over 300 um, and repair_design took 2 s for each such net.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Cells that join an egress port to its register
# in_ready's register stays free: held at its pin, its chunk control cone crossed the die (-320 ps).
proc port_cells {port} {
  set net [$port getNet]
  if {$net eq "NULL" || ![regexp {^out_} [$port getName]]} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {![is_repeater $inst]} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set source [[$input getNet] getFirstOutput]
      if {$source ne "NULL" && [is_register [$source getInst]]} {
        return [list $inst [$source getInst]]
      }
    }
  }
  return {}
}

# The port band: from the core's west edge to the history columns
set band_x0 [[$block getCoreArea] xMin]
set band_x1 [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "are_lane"} {
    set band_x1 [expr {min($band_x1, [[$inst getBBox] xMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]
set core_y1 [[$block getCoreArea] yMax]

# Put a cell in the band at the row of a pin, or the nearest row with room
set row_used [dict create]
proc place_in_band {inst pin_y} {
  global row_used band_x0 band_x1 core_y0 core_y1 row_height
  set home [expr {int(($pin_y - $core_y0) / $row_height)}]
  set width [[$inst getMaster] getWidth]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set row [expr {$home + $step}]
    set y [expr {$core_y0 + $row * $row_height}]
    if {$y < $core_y0 || $y + $row_height > $core_y1} {
      continue
    }
    set used [expr {[dict exists $row_used $row] ? [dict get $row_used $row] : 0}]
    if {$band_x0 + $used + $width > $band_x1} {
      continue
    }
    $inst setLocation [expr {$band_x0 + $used}] $y
    $inst setPlacementStatus FIRM
    dict set row_used $row [expr {$used + $width}]
    return
  }
  error "place: no room in the port band for [$inst getName]"
}

# Stream ports from south to north
proc stream_ports {} {
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^(in|out)_} [$port getName]]} {
      lappend ports [list [lindex [$port getFirstPinLocation] 2] $port]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

set anchored [dict create]
set anchored_registers 0
foreach port [stream_ports] {
  foreach inst [port_cells $port] {
    if {[dict exists $anchored $inst]} {
      continue
    }
    place_in_band $inst [lindex [$port getFirstPinLocation] 2]
    dict set anchored $inst 1
    if {[is_register $inst]} {
      incr anchored_registers
    }
  }
}
set port_anchored [dict keys $anchored]
if {$anchored_registers < 290} {
  error "place: only $anchored_registers output port registers found"
}
puts "place: $anchored_registers output port registers and [expr {[llength $port_anchored] - $anchored_registers}] repeaters in the port band"

# The output registers' input logic beside them
# out_ready arrives 530 ps into the cycle and picks each egress port register's next word. Placed freely, the select
# gates and the 3:1 mux sat beside the egress FIFO, 400 um east, and both the select and the mux output crossed the
# die (-531 ps). The combinational cells in front of the output registers, up to registers and ports, therefore stand
# in the band too, each at the height of the first register that it feeds, from south to north, so the select logic
# stands beside out_ready at the band's south end. A cell that mostly feeds other logic is left free.
proc input_cone {iterms} {
  set cone [dict create]
  set pending $iterms
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone $inst] || [[$inst getMaster] isBlock] || [is_register $inst]} {
      continue
    }
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  return $cone
}

proc data_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set output_registers [lmap inst $port_anchored {expr {[is_register $inst] ? $inst : [continue]}}]
set cone [input_cone [concat {*}[lmap inst $output_registers {data_inputs $inst}]]]
foreach round {1 2 3} {
  set members [dict create]
  foreach inst [concat $output_registers [dict keys $cone]] {
    dict set members $inst 1
  }
  foreach inst [dict keys $cone] {
    set inside 0
    set outside 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          if {[dict exists $members [$load getInst]]} {
            incr inside
          } else {
            incr outside
          }
        }
      }
    }
    if {$outside > $inside} {
      dict unset cone $inst
    }
  }
}
set cone_cells 0
foreach port [stream_ports] {
  foreach inst [port_cells $port] {
    if {![is_register $inst]} {
      continue
    }
    foreach cell [dict keys [input_cone [data_inputs $inst]]] {
      if {[dict exists $cone $cell] && ![dict exists $anchored $cell]} {
        place_in_band $cell [lindex [$port getFirstPinLocation] 2]
        dict set anchored $cell 1
        incr cone_cells
      }
    }
  }
}
set port_anchored [dict keys $anchored]
puts "place: $cone_cells cells of the output registers' input logic in the port band"

# Clamps at their lane's pins
# Every lane output passes an AND clamp of the always-on top, the interface cell of the UPF's isolation of the lane
# domain, so the boundary holds only wire and the clamp (Witherite-ARE interface, section Lane partition ports), and
# the plan puts each lane's clamps in the top just outside its pins (Witherite-ARE specification, section Floorplan
# and clocking). Placed for their loads, the clamps of run are_top_detour stood up to 132 um from their pins, and
# repair then put 787 always-on buffers between 346 lane outputs and their clamps: buffers whose inputs float while
# VDD_LANE is off. Each clamp is therefore placed before global placement in the rows just below its pin, at the
# pin's x, alternating between the two rows nearest the lane so that neighbours stand 1.056 um apart, on the nearest
# free sites, and each lane's enable inverter (u_clampN.u_invert) in the third row below the lane, at the middle of
# its clamps, so that the enable tree that repair builds on its output stays in that lane's rows and crosses no other
# lane. Both stay fixed through the two global placements, like the port band's cells, and are free for repair and
# legalization. The net from each lane pin to its clamp is set dont_touch, so that no stage puts a cell between the
# pin and the clamp; repair buffers the clamp's output instead. The clamps themselves are not: repair could then not
# split the enable net before them (RSZ-3006).
set clamp_pattern {u_clamp[0-9]*.g_bit*.u_and}
set clamp_search 12
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

# Sites already taken (taps and the port band), by the row's lower edge: every placed cell is one row high
set row_taken [dict create]
proc take_sites {y x0 x1} {
  global row_taken
  dict lappend row_taken $y [list $x0 $x1]
}
proc sites_free {y x0 x1} {
  global row_taken
  if {![dict exists $row_taken $y]} {
    return 1
  }
  foreach span [dict get $row_taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  take_sites [$box yMin] [$box xMin] [$box xMax]
}

# The rows below a lane that reach x, nearest first
proc rows_below {lane_box x} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$lane_box yMin] && [$row_box xMin] <= $x && [$row_box xMax] > $x} {
      lappend found [list [expr {[$lane_box yMin] - [$row_box yMax]}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Put a cell on the free sites of one of the rows nearest x, trying the rows in order
proc place_near {inst rows x} {
  global site_dbu clamp_search
  set width [[$inst getMaster] getWidth]
  foreach row $rows {
    set row_box [$row getBBox]
    set origin [$row_box xMin]
    set home [expr {$origin + round(double($x - $width / 2 - $origin) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step <= $clamp_search} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$home + $sign * $step * $site_dbu}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $origin || $x1 > [$row_box xMax] || ![sites_free [$row_box yMin] $x0 $x1]} {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 [$row_box yMin]
        $inst setPlacementStatus FIRM
        take_sites [$row_box yMin] $x0 $x1
        return
      }
    }
  }
  error "place: no free sites for [$inst getName] near x = [ord::dbu_to_microns $x] um"
}

set clamps_placed 0
set clamp_inverters 0
set clamp_anchored {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "are_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set outputs {}
  foreach pin [$lane getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$pin getNet] getITerms] {expr {$iterm eq $pin ? [continue] : $iterm}}]
    if {![llength $loads] && ![llength [[$pin getNet] getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [llength [[$pin getNet] getBTerms]] || [[$load getMTerm] getName] ne "A" ||
        ![string match $clamp_pattern [[$load getInst] getName]]} {
      error "place: [$lane getName]/[[$pin getMTerm] getName] does not drive one clamp's data input alone"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend outputs [list $pin_x [$load getInst] [$pin getNet]]
  }
  set outputs [lsort -integer -index 0 $outputs]
  set order 0
  set inverter ""
  foreach entry $outputs {
    lassign $entry pin_x clamp net
    set rows [rows_below $lane_box $pin_x]
    if {[llength $rows] < 3} {
      error "place: fewer than three rows below [$lane getName] at x = [ord::dbu_to_microns $pin_x] um"
    }
    set first [expr {$order % 2}]
    place_near $clamp [concat [lindex $rows $first] [lindex $rows [expr {1 - $first}]] [lrange $rows 2 end]] $pin_x
    $net setDoNotTouch 1
    lappend clamp_anchored $clamp
    incr clamps_placed
    incr order
    set enable_net [[$clamp findITerm B] getNet]
    set driver [$enable_net getFirstOutput]
    if {$driver eq "NULL" || ![string match {u_clamp[0-9]*.u_invert} [[$driver getInst] getName]]} {
      error "place: the enable of [$clamp getName] comes from no clamp inverter"
    }
    if {$inverter ne "" && [$driver getInst] ne $inverter} {
      error "place: the clamps of [$lane getName] have two enable inverters"
    }
    set inverter [$driver getInst]
  }
  if {$inverter eq ""} {
    error "place: [$lane getName] has no clamped output"
  }
  set middle [expr {([lindex $outputs 0 0] + [lindex $outputs end 0]) / 2}]
  place_near $inverter [lrange [rows_below $lane_box $middle] 2 end] $middle
  lappend clamp_anchored $inverter
  incr clamp_inverters
  puts [format "place: %d clamps of %s below its pins from x = %.3f to %.3f um, enable inverter %s at %.3f %.3f" \
    [llength $outputs] [$lane getName] [ord::dbu_to_microns [lindex $outputs 0 0]] \
    [ord::dbu_to_microns [lindex $outputs end 0]] [$inverter getName] \
    {*}[lmap value [$inverter getLocation] {ord::dbu_to_microns $value}]]
}
if {$clamp_inverters != 4} {
  error "place: clamps of $clamp_inverters lanes placed, not 4"
}
puts "place: $clamps_placed clamps fixed at their lane pins"

# Place globally for wirelength
global_placement -density $place_density

# Find the clock port behind a flop's clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set terminals [$net getBTerms]
    if {[llength $terminals]} {
      return [[lindex $terminals 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops of each clock domain
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "place: scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domain_flops $port $inst
}

# Order flops up and down stripes from west to east
proc stripe_order {flops stripe_width} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr {int([ord::dbu_to_microns $x] / $stripe_width)}]
    set height [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $height $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitch one chain from its scan_in bit through its flops to its scan_out bit
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set link [$in_port getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block scan_in_$index]
    $in_port connect $link
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$flop getName]_scan_out]
      $output connect $link
    }
  }

  # Take scan_out from its tie cell to the chain's last flop
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $link
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "place: scan chain $index of [llength $flops] flops"
}

set core_order [stripe_order [dict get $domain_flops clk] $scan_stripe_width]
set half [expr {[llength $core_order] / 2}]
stitch_chain 0 [lrange $core_order 0 [expr {$half - 1}]]
stitch_chain 1 [lrange $core_order $half end]
stitch_chain 2 [stripe_order [dict get $domain_flops pclk] $scan_stripe_width]

# Buffer the ports
# The output ports' buffers join their registers in the band, held there through the timing-driven placement. The
# input ports' buffers stay free until then: held at their pins, they pulled the ingress and chunk control west
# through the timing-driven placement, and those paths then crossed 300 um of wire (-454 ps).
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
proc port_buffer {port} {
  global port_buffer_cell
  set net [$port getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $port_buffer_cell [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}
set input_buffers {}
foreach port [stream_ports] {
  set inst [port_buffer $port]
  if {$inst eq "NULL" || [dict exists $anchored $inst]} {
    continue
  }
  if {[$port getIoType] eq "INPUT"} {
    lappend input_buffers [list $inst [lindex [$port getFirstPinLocation] 2]]
  } else {
    place_in_band $inst [lindex [$port getFirstPinLocation] 2]
    dict set anchored $inst 1
  }
}
set port_anchored [dict keys $anchored]
puts "place: [llength $port_anchored] output stage cells in the port band, [llength $input_buffers] input buffers free"

# Repair slew, capacitance and fanout
# The band's cells and the clamps are free while it runs, so that it may resize them, and fixed again for the
# timing-driven placement.
foreach inst [concat $port_anchored $clamp_anchored] {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
global_connect
foreach inst [concat $port_anchored $clamp_anchored] {
  $inst setPlacementStatus FIRM
}

# Place again for timing from the current positions, then legalize
# The incremental mode skips a design whose cells are all placed, as they are after repair_design.
global_placement -density $place_density -timing_driven -skip_initial_place
foreach inst [concat $port_anchored $clamp_anchored] {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Move the input ports' buffers to their pins
# Each then drives the wire to its register, which repair_design buffers; the port itself drives only the short
# wire to the band.
set row_used [dict create]
foreach entry $input_buffers {
  lassign $entry inst pin_y
  place_in_band $inst $pin_y
  $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
repair_design
puts "place: [llength $input_buffers] input buffers moved to their pins"

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
detailed_placement
check_placement -verbose

# Check that every placed cell reaches the grid
global_connect
foreach net $supply_nets {
  check_power_grid -net $net
}

write_db $::env(BUILD_DIR)/3_place.odb
