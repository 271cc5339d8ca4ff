# Probe of a top database, run as: ODB=ROUTED.odb openroad -no_init -exit net_guides.tcl
# Ad hoc measurement behind runs/are_top_eco_pass2.rst; it checks nothing and judges nothing.
# Guide count and a digest of the guide boxes of a clock net, to see whether a reroute changed them.
package require sha256
read_db $::env(ODB)
set block [ord::get_db_block]
foreach name {clknet_5_5_0_clk_regs_west} {
  set net [$block findNet $name]
  set boxes {}
  foreach g [$net getGuides] {
    set b [$g getBox]
    lappend boxes [list [[$g getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  puts "t4: $name [llength $boxes] guides, digest [string range [::sha2::sha256 -hex [lsort $boxes]] 0 11]"
}
