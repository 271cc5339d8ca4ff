# Bump pads on the mesh

# Bumps stand on a 50 um grid, power and ground alternating. A power bump over a lane, or in the south strip under a
# lane of the south arm away from the arm's centre, is VDD_LANE; the others are VDD.
# Each bump is a pin of its net on the M9 straps of that net under its 16 um pad, so the supply enters where the
# package feeds it.
set bump_pitch 50.0
set pad_size 16.0
# The array's offset east from the die's southwest corner by half a pitch. Aligned there, u_lane3 had two VDD_LANE
# bumps and read the largest drops, VDD_LANE 2.43% and VSS 2.19% at (411.4, 54.1) um in run top_rec3. On the
# grid alone, with the lanes at 61.72 mW (ad hoc runs on the floorplan of are_top_route_repair), the array as it
# stood read VDD 0.92%, VDD_LANE 2.26% and VSS 2.05%; moved 25 um east, 1.30%, 1.84% and 1.97%, the best of nine
# offsets from -10 to +25 um north and 0 to 40 um east. A pad stands only where all of it lies on the die.
# The array's offset 15 um south
# With u_lane0 and u_lane1 raised and the history columns opened at the channel, the west arm is 218.16 um tall and
# its last row of pads, at 175 um, left the scale macro's corner 90 um from the nearest VDD bump: sign-off's IR check
# read VDD 2.42% at (10.3, 215.7) um and VDD_LANE 2.02% on u_lane1 (run gc_nr_ir, on the database of the floorplan
# trial gapcorner before its ECO repair). Moved 15 um south, the array gets a fifth row at 210 um in the west arm,
# and the south strip's row, at 10 um, no longer reaches the south arm's lanes, so the rule above takes the bumps
# under them. On that database with its bumps laid anew so (ad hoc runs ir_oy-15s and ir_oy-17s), sign-off's IR
# check read VDD 1.76%, VDD_LANE 1.93% and VSS 1.67% (17 um south: 1.77%, 1.98% and 1.76%).
set bump_offset_x 25.0
set bump_offset_y -15.0
set block [ord::get_db_block]
set bump_layer [[ord::get_db_tech] findLayer M9]

# Find the lanes' outlines
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The west arm's east edge
# u_lane2 and u_lane3 in the south arm had one VDD_LANE bump each by their centres, and u_lane3 read the largest drop
# (4.48% on VDD_LANE in run are_top_first_signoff). The power bumps in the south strip under them, whose pads reach
# the lanes' south edges, go to VDD_LANE instead of VDD: VDD carries 53 mW of the top's cells and macros against the
# lanes' 247 mW, and keeps the three bumps of the west arm.
set west_arm_east [lindex [lindex [lsort -integer -index 0 $lane_boxes] 0] 2]

# The south arm's centre keeps a VDD bump
# With every power bump of the south strip under the south arm on VDD_LANE, the top's cells under u_lane3 were fed
# over the mesh from the bump at x = 125 um, and VDD read 3.97% at (365.5, 30.0) um (run top7_partial). The power
# bump of the south strip nearest the arm's centre stays on VDD.
set arm_west {}
set arm_east {}
foreach box $lane_boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 > $west_arm_east} {
    lappend arm_west $x0
    lappend arm_east $x1
  }
}
set arm_centre [expr {([tcl::mathfunc::min {*}$arm_west] + [tcl::mathfunc::max {*}$arm_east]) / 2}]

# Collect each net's M9 straps
proc strap_boxes {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}
foreach net_name {VDD VDD_LANE VSS} {
  set straps($net_name) [strap_boxes $net_name $bump_layer]
}

# Count the bumps of each net
foreach net_name {VDD VDD_LANE VSS} {
  set bump_count($net_name) 0
}

# Test a point against the die outline
proc inside_die {x y} {
  set inside 0
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [$points size]
  for {set index 0} {$index < $count} {incr index} {
    set a [$points get $index]
    set b [$points get [expr {($index + 1) % $count}]]
    set ax [$a getX]
    set ay [$a getY]
    set bx [$b getX]
    set by [$b getY]
    if {($ay > $y) != ($by > $y) && $x < $ax + double($bx - $ax) * ($y - $ay) / ($by - $ay)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Place the pads
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $bump_pitch]
set half [ord::microns_to_dbu [expr {$pad_size / 2}]]
set offset_x [ord::microns_to_dbu $bump_offset_x]
set offset_y [ord::microns_to_dbu $bump_offset_y]
set columns [expr {int(([$die dx] - $pitch / 2 - $half) / $pitch) + 2}]
set rows [expr {int(([$die dy] - $pitch / 2 - $half) / $pitch) + 2}]
set bump_sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$die xMin] + $pitch / 2 + $column * $pitch + $offset_x}]
    set y [expr {[$die yMin] + $pitch / 2 + $row * $pitch + $offset_y}]
    set on_die 1
    foreach {dx dy} {-1 -1 1 -1 1 1 -1 1} {
      if {![inside_die [expr {$x + $dx * $half}] [expr {$y + $dy * $half}]]} {
        set on_die 0
      }
    }
    if {!$on_die} {
      continue
    }
    set over_lane 0
    foreach box $lane_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set over_lane 1
      }
      # A power bump in the south strip under a lane of the south arm feeds that lane, but for the one nearest the
      # arm's centre
      if {$x0 > $west_arm_east && $x + $half > $x0 && $x - $half < $x1 && $y < $y0 &&
          abs($x - $arm_centre) > $pitch / 2} {
        set over_lane 1
      }
    }
    if {($column + $row) % 2} {
      set net_name VSS
    } elseif {$over_lane} {
      set net_name VDD_LANE
    } else {
      set net_name VDD
    }
    set shapes {}
    foreach box $straps($net_name) {
      lassign $box x0 y0 x1 y1
      set left [expr {max($x0, $x - $half)}]
      set right [expr {min($x1, $x + $half)}]
      set bottom [expr {max($y0, $y - $half)}]
      set top [expr {min($y1, $y + $half)}]
      if {$left < $right && $bottom < $top} {
        lappend shapes [list $left $bottom $right $top]
      }
    }
    if {![llength $shapes]} {
      puts "bumps: no $net_name strap under the bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      continue
    }
    # Each bump is a terminal of its own, as OpenROAD's grid checker feeds a net from one pin of each terminal.
    set terminal [odb::dbBTerm_create [$block findNet $net_name] ${net_name}_bump_${column}_${row}]
    $terminal setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    $terminal setIoType INOUT
    set pin [odb::dbBPin_create $terminal]
    foreach shape $shapes {
      odb::dbBox_create $pin $bump_layer {*}$shape
    }
    $pin setPlacementStatus FIRM
    incr bump_count($net_name)
    lappend bump_sites [list $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
foreach net_name {VDD VDD_LANE VSS} {
  puts "bumps: $bump_count($net_name) on $net_name"
}
