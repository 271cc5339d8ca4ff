# Probe of a top database, run in OpenROAD with the clock tree stage's environment (COMMON_DIR, LEVEL_DIR, LIB_FILES
# and the rest of the flow's stage variables) and PROBE_ODB, optionally PROBE_SPEF, as: openroad -no_init -exit port_clock.tcl
# Ad hoc measurement behind the port register figures of runs/are_top_gc_eco.rst; it checks nothing and judges nothing.
# Clock arrival at the clk registers fed through buffers by a data input port or feeding a data output port, with
# the spread about their mean, by band of y, and the latest and earliest five.
source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(PROBE_ODB)
source $::env(LEVEL_DIR)/cts.tcl
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(PROBE_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(PROBE_SPEF) }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set skip {clk pclk rst_n presetn test_mode scan_en}
proc is_reg {inst} { return [string match SDFH* [[$inst getMaster] getName]] }
proc is_buf {inst} { set m [[$inst getMaster] getName]; return [expr {[string match BUF* $m] || [string match INV* $m] || [string match HB* $m]}] }
set regs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $skip || [string match scan* $name] || [string match p* $name] || [string match mbist* $name]} continue
  set todo [list $net]
  set seen {}
  set io [$bterm getIoType]
  while {[llength $todo]} {
    set net [lindex $todo 0]; set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach it [$net getITerms] {
      set inst [$it getInst]
      if {$io eq "INPUT" && [$it isInputSignal]} {
        if {[is_reg $inst] && [[$it getMTerm] getName] eq "D"} { dict set regs [$inst getName] 1 }
        if {[is_buf $inst]} { foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } } }
      }
      if {$io eq "OUTPUT" && [$it isOutputSignal]} {
        if {[is_reg $inst]} { dict set regs [$inst getName] 1 }
        if {[is_buf $inst]} { foreach i [$inst getITerms] { if {[$i isInputSignal] && [$i getNet] ne "NULL"} { lappend todo [$i getNet] } } }
      }
    }
  }
}

set rows {}
set sum 0.0
foreach name [dict keys $regs] {
  set clk [get_pins -quiet [string map {\\ {}} $name]/CLK]
  if {$clk eq ""} continue
  if {[string match u_apb* $name]} continue
  set a [get_property $clk arrival_max_rise]
  if {$a eq "" } continue
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend rows [list $a $name [expr {$x/1000.0}] [expr {$y/1000.0}]]
  set sum [expr {$sum + $a}]
}
set n [llength $rows]
set mean [expr {$sum / $n}]
set over 0
foreach r $rows { if {abs([lindex $r 0] - $mean) > 58.8} { incr over } }
set sorted [lsort -real -index 0 $rows]
puts [format "probe: %d port registers, mean %.1f ps, min %.1f, max %.1f, %d beyond 58.8 ps of the mean" $n $mean [lindex $sorted 0 0] [lindex $sorted end 0] $over]
foreach band {{0 55} {55 110} {110 165} {165 220}} {
  set s 0.0; set c 0; set mx -1e9; set mn 1e9
  foreach r $rows { lassign $r a nm x y; if {$y >= [lindex $band 0] && $y < [lindex $band 1]} { set s [expr {$s+$a}]; incr c; set mx [expr {max($mx,$a)}]; set mn [expr {min($mn,$a)}] } }
  if {$c} { puts [format "probe: y %s: %d registers, mean %.1f, min %.1f, max %.1f" $band $c [expr {$s/$c}] $mn $mx] }
}
foreach r [lrange $sorted end-4 end] { puts "probe: late $r" }
foreach r [lrange $sorted 0 4] { puts "probe: early $r" }
