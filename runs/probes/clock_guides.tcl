# Probe of a top database, run as: ODB=ROUTED.odb openroad -no_init -exit clock_guides.tcl
# Ad hoc measurement behind runs/are_top_eco_pass2.rst; it checks nothing and judges nothing.
# Clock nets whose guides span a box more than 10 um round their pins' box.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set n 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; if {$ok} {lappend xs $x; lappend ys $y} }
  if {[llength $xs] < 2} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr n
  set gx0 [tcl::mathfunc::min {*}$xs]; set gx1 [tcl::mathfunc::max {*}$xs]; set gy0 [tcl::mathfunc::min {*}$ys]; set gy1 [tcl::mathfunc::max {*}$ys]
  set hp [expr {$gx1-$gx0+$gy1-$gy0}]
  foreach g $guides { set b [$g getBox]; set gx0 [expr {min($gx0,[$b xMin])}]; set gx1 [expr {max($gx1,[$b xMax])}]; set gy0 [expr {min($gy0,[$b yMin])}]; set gy1 [expr {max($gy1,[$b yMax])}] }
  set ghp [expr {$gx1-$gx0+$gy1-$gy0}]
  if {$ghp - $hp > 10*$dbu} { puts [format "t2: %s hp %.1f guides hp %.1f" [$net getName] [expr {$hp/double($dbu)}] [expr {$ghp/double($dbu)}]] }
}
puts "t2: $n clock nets with guides"
