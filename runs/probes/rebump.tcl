# Ad hoc session behind the bump trials of runs/are_top_gc_eco.rst, run as: openroad -no_init -exit rebump.tcl with
# IN_ODB, OUT_ODB and BUMPS_TCL (a copy of flow/top/bumps.tcl) set; it checks nothing and judges nothing.
# Removes the bump terminals of a database and lays them anew with the given bump script, on the grid as built.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set n 0
foreach bterm [$block getBTerms] {
  if {[string match "*_bump_*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr n
  }
}
puts "rebump: removed $n bump terminals"
source $::env(BUMPS_TCL)
write_db $::env(OUT_ODB)
