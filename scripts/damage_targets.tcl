# Deliberately damaged databases for the targets check's self-test
# Lane: one signal wire on M7 and every cell that has an SLVT twin swapped to it.
# Top: u_lane1 moved 10.8 um south, which widens its channel to u_lane0, and amax_tx_valid moved to the west edge.
# Top's final database (CHECK_LEVEL=are_top_clamps): first a mended copy (CHECK_MENDED), with every clamp moved to
# its pin and the buffers before the clamps taken out; then, in that copy, a buffer put between a lane output and its
# clamp, and another lane output's clamp moved 40 um away from its pin.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

if {$::env(CHECK_LEVEL) eq "are_lane"} {
  # Route one net on M7 above the lane's top layer
  set net [odb::dbNet_create $block damage_high_wire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M7] ROUTED
  $encoder addPoint [expr {[$die xMin] + 10000}] [expr {[$die yMin] + 10000}]
  $encoder addPoint [expr {[$die xMin] + 10000}] [expr {[$die yMin] + 20000}]
  $encoder end
  puts "damage: routed [$net getName] on M7"

  # Swap every cell that has an SLVT twin
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  puts "damage: swapped $swapped cells to SLVT"
} elseif {$::env(CHECK_LEVEL) eq "are_top_clamps"} {
  # A mended copy first: every clamp takes its lane output's net, the buffers between them go, and it moves to its
  # pin, just below the lane's south edge; only the netlist and the places change, and nothing is legalized or routed
  set mended 0
  set removed 0
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "are_lane"} {
      continue
    }
    foreach pin [$lane getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set lane_net [$pin getNet]
      set net $lane_net
      set chain {}
      set clamp ""
      while {[llength $chain] < 8} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set cell [[lindex $loads 0] getInst]
        if {[string match {u_clamp*.u_and} [$cell getName]]} {
          set clamp $cell
          break
        }
        if {![regexp {^BUF} [[$cell getMaster] getName]]} {
          break
        }
        lappend chain $cell
        set net [[$cell findITerm Y] getNet]
      }
      if {$clamp eq ""} {
        continue
      }
      set data [$clamp findITerm A]
      if {[llength $chain]} {
        $data disconnect
        foreach buffer $chain {
          set output_net [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output_net
          incr removed
        }
        $data connect $lane_net
      }
      lassign [$pin getAvgXY] found x y
      $clamp setLocation [expr {$x - [[$clamp getMaster] getWidth] / 2}] \
        [expr {[[$lane getBBox] yMin] - 1000 - [[$clamp getMaster] getHeight]}]
      incr mended
    }
  }
  write_db $::env(CHECK_MENDED)
  puts "damage: mended copy with $mended clamps at their pins and $removed buffers taken out"

  # The first two lane outputs of u_lane0 that drive a clamp
  set lane [$block findInst u_lane0]
  set clamped {}
  foreach pin [$lane getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      foreach iterm [[$pin getNet] getITerms] {
        if {[string match {u_clamp*.u_and} [[$iterm getInst] getName]]} {
          lappend clamped [list $pin $iterm]
        }
      }
    }
  }
  if {[llength $clamped] < 2} {
    error "damage: u_lane0 has [llength $clamped] outputs that drive a clamp"
  }
  # A buffer between the first and its clamp
  lassign [lindex $clamped 0] pin data
  set clamp [$data getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] damage_buffer]
  set box [$clamp getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block damage_buffer_net]
  # The placement stage sets the net from a lane pin to its clamp dont_touch, which bars the edit
  [$pin getNet] setDoNotTouch 0
  $data disconnect
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm Y] connect $net
  $data connect $net
  puts "damage: put a buffer between u_lane0/[[$pin getMTerm] getName] and [$clamp getName]"
  # The second's clamp 40 um south
  set clamp [[lindex $clamped 1 1] getInst]
  set box [$clamp getBBox]
  $clamp setLocation [$box xMin] [expr {[$box yMin] - 40000}]
  puts "damage: moved [$clamp getName] 40 um south"
} else {
  # Move u_lane1 south
  set lane [$block findInst u_lane1]
  $lane setPlacementStatus PLACED
  $lane setLocation [[$lane getBBox] xMin] [expr {[[$lane getBBox] yMin] - 10800}]
  $lane setPlacementStatus FIRM
  puts "damage: moved u_lane1 10.8 um south"

  # Move one amax pin to the west edge
  set bterm [$block findBTerm amax_tx_valid]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
    puts "damage: moved amax_tx_valid to the west edge"
  }
}

write_db $::env(CHECK_DAMAGED)
