# Floorplan and scan targets
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl with CHECK_LEVEL (are_lane or are_top),
# CHECK_ODB and CHECK_SETTINGS (the level's flow scripts that set the values below) in the environment.
# CHECK_ROUTED=1 makes a database without signal wires a failure.

set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set failures 0

# Expected targets by level
# Utilization, channels, pin edges, the SLVT share and the layers are the targets of the Statement of work:
# Witherite-ARE, section Targets; the edges of each port group are those of the plan's port table. A lane's
# utilization counts its cells and macros over its core; the top's counts standard cells over its free area, the core
# less the lanes, macros and hard blockages.
if {$level eq "are_lane"} {
  set settings_needed {max_routing_layer core_utilization row_halo}
  set routing_top M6
  set supply_top M6
  set utilization_start 0.54
  set utilization_most 0.70
  set pin_groups {{lane * south M5}}
  set macro_rules {{fakeregfile_128x64 north}}
  set chains {{scan_in scan_out}}
} else {
  set settings_needed {max_routing_layer row_halo}
  set routing_top M7
  set supply_top M9
  set utilization_start 0.52
  set utilization_most 0.70
  set channel_most 12.0
  set corner_distance 5.0
  set pin_groups {
    {ingress {in_*} west {M4 M6}}
    {egress {out_*} west {M4 M6}}
    {amax {amax_*} south {M5 M7}}
    {apb {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr} south {M5 M7}}
    {power {pwr_iso_*} south {M5 M7}}
    {core {clk rst_n irq} south {M5 M7}}
    {test {test_mode scan_en scan_in* scan_out* mbist_*} south {M5 M7}}
  }
  set macro_rules {{fakeram_256x128 any} {fakeram7_256x32 any}}
  set chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
}
set slvt_most 0.35

# Read the flow's settings as written
# Only plain 'set NAME VALUE' lines are read, so the flow scripts themselves are not run here.
foreach name $settings_needed {
  set $name ""
}
set synchronizer_pattern {(first|second)_stage}
foreach path $::env(CHECK_SETTINGS) {
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set (\w+) ([^ ]+)\s*$} $line -> name value] && $name in [concat $settings_needed synchronizer_pattern]} {
      set $name [string trim $value "{}"]
    }
  }
  close $handle
}
foreach name $settings_needed {
  if {[set $name] eq ""} {
    puts "check: FAIL settings: $name is not set in $::env(CHECK_SETTINGS)"
    exit 1
  }
}

# Report one finding
proc judge {name ok text} {
  global failures
  if {$ok} {
    puts "check: pass $name: $text"
  } else {
    puts "check: FAIL $name: $text"
    incr failures
  }
}

puts "check: reading $odb for $level"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_xmin [$die xMin]
set die_ymin [$die yMin]
set die_xmax [$die xMax]
set die_ymax [$die yMax]
set dbu [$tech getDbUnitsPerMicron]

# Routing layers
judge routing/max_layer [expr {$max_routing_layer eq $routing_top}] "the flow routes up to $max_routing_layer, the target is $routing_top"
set top_level [[$tech findLayer $routing_top] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
judge routing/pins [expr {$high_pins == 0}] "$high_pins signal pin shapes above $routing_top"

# Signal wires up to the top layer
set decoder [odb::dbWireDecoder]
set wired 0
set high_nets {}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr wired
  set net_top 0
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $net_top} {
      set net_top [$layer getRoutingLevel]
    }
  }
  set highest [expr {max($highest, $net_top)}]
  if {$net_top > $top_level} {
    lappend high_nets [$net getName]
  }
}
if {$wired} {
  judge routing/wires [expr {[llength $high_nets] == 0}] "$wired routed signal nets reach up to M$highest, [llength $high_nets] above $routing_top [lrange $high_nets 0 3]"
} elseif {$routed} {
  judge routing/wires 0 "no signal net is routed"
} else {
  puts "check: n/a routing/wires: no signal net is routed yet"
}

# Supply wires up to the level's supply layer
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set high_supply 0
set supply_boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_boxes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        incr high_supply
      }
    }
  }
}
judge routing/supply [expr {$supply_boxes > 0 && $high_supply == 0}] "$supply_boxes supply shapes, $high_supply above $supply_top"

# Area of an outline less rectangles
# The outline is a rectilinear polygon; the rectangles are {xmin ymin xmax ymax} in database units, cut to it.
proc open_area {polygon rectangles} {
  global dbu
  set points [$polygon getPoints]
  set distinct {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [list [[$points get $index] getX] [[$points get $index] getY]]
    if {$point ne [lindex $distinct end] && $point ne [lindex $distinct 0]} {
      lappend distinct $point
    }
  }
  # Keep only corners; the core outline repeats a point at every row and closes on its first point.
  set count [llength $distinct]
  set outline {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $distinct [expr {($index + $count - 1) % $count}]] before_x before_y
    lassign [lindex $distinct $index] x y
    lassign [lindex $distinct [expr {($index + 1) % $count}]] after_x after_y
    if {!(($before_x == $x && $x == $after_x) || ($before_y == $y && $y == $after_y))} {
      lappend outline [list $x $y]
    }
  }
  set xs {}
  set ys {}
  foreach point $outline {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  foreach box $rectangles {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y0 [lindex $ys [expr {$j - 1}]]
      set y1 [lindex $ys $j]
      set y [expr {($y0 + $y1) / 2.0}]
      set inside 0
      foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $from ax ay
        lassign $to bx by
        if {$ax == $bx && $ax > $x && ($ay > $y) != ($by > $y)} {
          set inside [expr {!$inside}]
        }
      }
      foreach box $rectangles {
        if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
          set inside 0
          break
        }
      }
      if {$inside} {
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master getName] eq "are_lane"} {
      set lane_area [expr {$lane_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {!([string match FILL* [$master getName]] || [string match DECAP* [$master getName]] ||
              [$master getType] eq "CORE_SPACER")} {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_area [open_area [$block getCoreAreaPolygon] {}]
if {$level eq "are_lane"} {
  judge utilization/start [expr {abs($core_utilization - $utilization_start) < 0.005}] "floorplan utilization setting $core_utilization, the target is $utilization_start"
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set text "cells [format %.0f $cell_area] um2 and macros [format %.0f $macro_area] um2 fill [format %.1f [expr {100 * $utilization}]]% of the core ([format %.0f $core_area] um2)"
  set name utilization/partition
} else {
  set free_area [open_area [$block getCoreAreaPolygon] $obstacles]
  set utilization [expr {$cell_area / $free_area}]
  set die_free [expr {[open_area [$block getDieAreaPolygon] {}] - $lane_area}]
  set text "standard cells [format %.0f $cell_area] um2 fill [format %.1f [expr {100 * $utilization}]]% of the free area ([format %.0f $free_area] um2: core [format %.0f $core_area] less lanes, macros and blockages); with macros over the die less the lanes [format %.1f [expr {100 * ($cell_area + $macro_area) / $die_free}]]%"
  set name utilization/free_area
}
judge $name [expr {$utilization >= $utilization_start - 0.005 && $utilization <= $utilization_most}] \
  "$text; from [expr {round(100 * $utilization_start)}]% at the start to at most [expr {round(100 * $utilization_most)}]%"
puts "check: figure utilization [format %.4f $utilization]"

# Channels between partitions and macros
# A channel is the gap between two blocks that face each other over a common span with no block between them.
if {[info exists channel_most]} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  set channels {}
  foreach first $blocks {
    set a [$first getBBox]
    foreach second $blocks {
      set b [$second getBBox]
      if {$first eq $second} {
        continue
      }
      set gap ""
      if {[$b xMin] >= [$a xMax] && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        set gap [expr {[$b xMin] - [$a xMax]}]
        set span [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {[$b yMin] >= [$a yMax] && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
        set gap [expr {[$b yMin] - [$a yMax]}]
        set span [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      }
      if {$gap eq "" || $gap == 0} {
        continue
      }
      set between 0
      foreach other $blocks {
        set c [$other getBBox]
        if {$other ne $first && $other ne $second && [$c xMin] < [lindex $span 2] && [$c xMax] > [lindex $span 0] &&
            [$c yMin] < [lindex $span 3] && [$c yMax] > [lindex $span 1]} {
          set between 1
          break
        }
      }
      if {!$between} {
        lappend channels [list [expr {double($gap) / $dbu}] [$first getName] [$second getName]]
      }
    }
  }
  set wide {}
  foreach channel [lsort -real -decreasing -index 0 $channels] {
    lassign $channel width from to
    puts [format "check: channel %.2f um between %s and %s" $width $from $to]
    if {$width > $channel_most} {
      lappend wide [format "%s to %s %.2f um" $from $to $width]
    }
  }
  set widest [expr {[llength $channels] ? [lindex [lsort -real -decreasing -index 0 $channels] 0 0] : 0}]
  judge channels/partitions [expr {[llength $channels] > 0 && [llength $wide] == 0}] \
    "[llength $channels] channels, widest [format %.2f $widest] um (at most $channel_most) [lrange $wide 0 3]"
}

# Pin edges and layers by port group
proc on_edge {box side} {
  global die_xmin die_ymin die_xmax die_ymax
  switch $side {
    south {return [expr {[$box yMin] == $die_ymin}]}
    north {return [expr {[$box yMax] == $die_ymax}]}
    west {return [expr {[$box xMin] == $die_xmin}]}
    east {return [expr {[$box xMax] == $die_xmax}]}
  }
}
set grouped {}
foreach group $pin_groups {
  lassign $group group_name patterns side layers
  set count 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [lsearch -exact $grouped $name] >= 0} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lappend grouped $name
    incr count
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        set layer [[$box getTechLayer] getName]
        if {![on_edge $box $side] || [lsearch -exact $layers $layer] < 0} {
          lappend misplaced "$name ($layer)"
        }
      }
    }
    if {!$boxes} {
      lappend misplaced "$name (unplaced)"
    }
  }
  judge pins/sides/$group_name [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$count pins on the $side edge on [join $layers { or }], [llength $misplaced] off it [lrange $misplaced 0 4]"
}
set ungrouped {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
    lappend ungrouped [$bterm getName]
  }
}
judge pins/groups [expr {[llength $ungrouped] == 0}] "[llength $ungrouped] signal ports in no port group [lrange $ungrouped 0 4]"

# Clock and reset pins at the inner corner
# The corner is where the west strip meets the south strip, at the west edge of u_lane1.
if {[info exists corner_distance]} {
  set corner_lane [$block findInst u_lane1]
  set far {}
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [[$corner_lane getBBox] xMin]) / $dbu}]
      if {$distance > $corner_distance} {
        lappend far [format "%s %.1f um" $name $distance]
      }
    }
  }
  judge pins/corner [expr {[llength $far] == 0}] "clk and rst_n within $corner_distance um of the west edge of u_lane1 [join $far {, }]"
}

# Macros on their edge, in mirrored pairs, inside the die
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach rule $macro_rules {
  lassign $rule master_name edge
  set found 0
  set off_edge {}
  set unplaced {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr found
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend unplaced [$inst getName]
    }
    if {$edge eq "north" && [$box yMax] != $die_ymax} {
      lappend off_edge [$inst getName]
    }
  }
  judge macros/$master_name/count [expr {$found > 0}] "$found instances"
  judge macros/$master_name/fixed [expr {[llength $unplaced] == 0}] "[llength $unplaced] not fixed [lrange $unplaced 0 3]"
  if {$edge ne "any"} {
    judge macros/$master_name/edge [expr {[llength $off_edge] == 0}] "[llength $off_edge] not flush with the $edge edge [lrange $off_edge 0 3]"
  }
}

# Pin edges of each macro pair face each other
# A macro's pins lie on its left edge in R0 and on its right edge in MY; each must face its nearest macro neighbour.
# The top's lanes are partitions with their pins on the south edge, so only the macros of the rules pair up.
set rule_masters [lmap rule $macro_rules {lindex $rule 0}]
set paired {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in $rule_masters} {
    lappend paired $inst
  }
}
set facing_errors {}
foreach inst $paired {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set nearest {}
  set gap 1e12
  foreach other $paired {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$orient eq "MY" ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$level eq "are_lane" && $nearest eq ""} {
    lappend facing_errors [$inst getName]
  } elseif {$nearest ne "" && [$nearest getOrient] eq $orient} {
    lappend facing_errors [$inst getName]
  }
}
judge macros/pairs [expr {[llength $facing_errors] == 0}] "[llength $facing_errors] macros whose pin edge faces no mirrored neighbour [lrange $facing_errors 0 3]"

# Keep-outs around macros
set halo_dbu [expr {round($row_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
      ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
        [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      incr intruders
      if {$intruders <= 3} {
        puts "check: [$inst getName] ([$master getName]) lies within the keep-out of [$macro getName]"
      }
      break
    }
  }
}
judge keepouts/macros [expr {$intruders == 0}] "$intruders standard cells inside a macro's [format %.2f $row_halo] um keep-out"

# Clamps at the lane pins
# Every lane output passes an AND clamp of the always-on top, so the boundary holds only wire and the clamp
# (Witherite-ARE interface, section Lane partition ports), and the plan puts each lane's clamps just outside its pins
# (Witherite-ARE specification, section Floorplan and clocking). Each lane output that drives anything must drive
# one cell, a clamp, on its data input A, within clamp_distance um of the pin, measured between the pin's middle and
# the clamp's.
if {$level eq "are_top"} {
  set clamp_pattern {u_clamp[0-9]*.g_bit*.u_and}
  set clamp_distance 15.0
  set outputs 0
  set unloaded 0
  set not_clamped {}
  set far {}
  set worst 0.0
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "are_lane"} {
      continue
    }
    foreach pin [$lane getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[$pin getNet] getITerms] {
        if {$iterm ne $pin} {
          lappend loads $iterm
        }
      }
      set loads [concat $loads [[$pin getNet] getBTerms]]
      if {![llength $loads]} {
        incr unloaded
        continue
      }
      incr outputs
      set load [lindex $loads 0]
      set name "[$lane getName]/[[$pin getMTerm] getName]"
      if {[llength $loads] != 1 || [catch {$load getInst} clamp] || ![string match $clamp_pattern [$clamp getName]] ||
          [[$load getMTerm] getName] ne "A"} {
        lappend not_clamped $name
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set box [$clamp getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
      set worst [expr {max($worst, $distance)}]
      if {!$found || $distance > $clamp_distance} {
        lappend far $name
      }
    }
  }
  judge isolation/clamp_only [expr {$outputs > 0 && [llength $not_clamped] == 0}] \
    "[expr {$outputs - [llength $not_clamped]}] of $outputs lane outputs drive only their clamp's data input ($unloaded drive nothing) [lrange $not_clamped 0 3]"
  judge isolation/clamp_distance [expr {$outputs > 0 && [llength $far] == 0}] \
    "[llength $far] clamps farther than [format %.1f $clamp_distance] um from their pin, the farthest [format %.1f $worst] um [lrange $far 0 3]"
}

# SLVT share by count and by area
set slvt 0
set cells 0
set slvt_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set area_share [expr {$logic_area > 0 ? $slvt_area / $logic_area : 0.0}]
judge cells/slvt [expr {$cells > 0 && $share <= $slvt_most}] "$slvt of $cells cells are SLVT ([format %.1f [expr {100 * $share}]]%, at most [expr {round(100 * $slvt_most)}]%)"
judge cells/slvt_area [expr {$cells > 0 && $area_share <= $slvt_most}] "SLVT cells take [format %.1f $slvt_area] of [format %.1f $logic_area] um2 ([format %.1f [expr {100 * $area_share}]]%, at most [expr {round(100 * $slvt_most)}]%)"
puts "check: figure slvt $cells $slvt [format %.3f $logic_area] [format %.3f $slvt_area]"

# Scan flops
# Clock gates are sequential cells but no flops, and the synchronizers' flops stay off the chains.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {![string match ICG* [$master getName]] && ![regexp $synchronizer_pattern [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
judge scan/flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, [llength $plain] other flops outside synchronizers [lrange $plain 0 3]"

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Chains from scan_in to scan_out
set chained 0
foreach chain $chains {
  lassign $chain in_name out_name
  set in_term [$block findBTerm $in_name]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    judge scan/chain/$in_name 0 "no port or net"
    continue
  }
  set length 0
  set ok 0
  set reason "ends nowhere"
  set net [$in_term getNet]
  while {1} {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      incr length
      if {$length > [llength $scan_flops]} {
        set reason "loops"
        break
      }
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set reason "[$flop getName] has no QN net"
        break
      }
    } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports $out_name] >= 0} {
      set ok 1
      set reason "ends at $out_name"
      break
    } else {
      set reason "branches to [llength $flops] scan inputs"
      break
    }
  }
  incr chained $length
  judge scan/chain/$in_name $ok "$length flops, $reason"
}
judge scan/coverage [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops are on a chain"

puts "check: $level [expr {$failures ? "FAIL" : "PASS"}] with $failures failures"
exit [expr {$failures ? 1 : 0}]
