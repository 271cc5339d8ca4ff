# Global route guides in the gcells that the lanes' west and east edges cross
# Usage: DB=stage.odb openroad -exit runs/probes/edge_guides.tcl
# Lists each guide on M2 to M6 that lies in a gcell column that a lane's side edge crosses, within the lane's height,
# with the global router's gcell of 0.57 um from the die's origin; such a guide is where a route can be laid inside
# the lane.
read_db $::env(DB)
set block [ord::get_db_block]
set gcell [ord::microns_to_dbu 0.57]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "are_lane"} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    if {$x % $gcell} {
      set left [expr {($x / $gcell) * $gcell}]
      lappend columns [list [$inst getName] $left [expr {$left + $gcell}] [$box yMin] [$box yMax]]
    }
  }
}
set found 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6}} {
      continue
    }
    set b [$guide getBox]
    foreach column $columns {
      lassign $column lane x0 x1 y0 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        incr found
        puts [format "edge guide: %s %s %s %.3f %.3f %.3f %.3f" $lane [$net getName] $layer \
          [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] [ord::dbu_to_microns [$b xMax]] \
          [ord::dbu_to_microns [$b yMax]]]
      }
    }
  }
}
puts "edge guides: $found guides on M2 to M6 in [llength $columns] gcell columns that a lane's side edge crosses"
