# Probe of a top database, run as: ODB=TOP.odb openroad -no_init -exit clamp_tree.tcl
# Ad hoc measurement behind runs/are_top_clamps.rst; it checks nothing and judges nothing (the targets check and
# floorplan-check-top judge the clamps).
# For each lane: how far its outputs' loads stand from their pins, and the
# enable tree from u_clampN.u_invert to the clamps' B pins: its repeaters, the box that its cells span, and how many of
# its nets reach into the box of a lane other than its own, or above its own lane's south edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_box {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes $inst
  }
}
foreach lane [lsort $lanes] {
  set name [$lane getName]
  regexp {(\d+)$} $name -> index
  # Outputs to clamps: the pin's middle to the clamp's, in x plus y
  set distances {}
  foreach pin [$lane getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      lassign [$pin getAvgXY] found pin_x pin_y
      foreach iterm [[$pin getNet] getITerms] {
        if {$iterm ne $pin} {
          set box [[$iterm getInst] getBBox]
          lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
        }
      }
    }
  }
  set distances [lsort -real $distances]
  puts [format "probe: %s %d loads on its output nets, from %.2f to %.2f um from their pins" $name [llength $distances] \
    [lindex $distances 0] [lindex $distances end]]
  # Enable tree
  set inverter [$block findInst "u_clamp$index.u_invert"]
  set pending [list [[$inverter findITerm Y] getNet]]
  set nets 0
  set repeaters 0
  set clamp_pins 0
  set crossing {}
  set tree_box [list 1e12 1e12 -1e12 -1e12]
  set lane_box [$lane getBBox]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr nets
    lassign [net_box $net] x0 y0 x1 y1
    lassign $tree_box a b c d
    set tree_box [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    foreach other $lanes {
      set box [$other getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend crossing "[$net getName] reaches [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "u_clamp*.u_and" [$inst getName]]} {
        incr clamp_pins
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr repeaters
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend crossing "[$net getName] reaches [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  lassign $tree_box x0 y0 x1 y1
  puts [format "probe: %s enable tree: %d nets, %d repeaters, %d clamp pins, cells from (%.1f, %.1f) to (%.1f, %.1f) um; lane south edge at y = %.1f um" \
    $name $nets $repeaters $clamp_pins [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {[$lane_box yMin] / double($dbu)}]]
  puts "probe: $name enable nets reaching a lane's box or another cell: [llength $crossing] [lrange $crossing 0 5]"
}

# The shared enable from the isolation register to the four inverters
set net [[[$block findInst u_clamp0.u_invert] findITerm A] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]" : [continue]}}]
puts [format "probe: enable input net %s, %d loads (%s)" [$net getName] [llength $loads] [join $loads {, }]]
