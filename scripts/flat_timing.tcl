# Flat timing across the hierarchy
# Usage: sta -threads 4 -no_init -exit scripts/flat_timing.tcl, with FLAT_DESIGN, FLAT_NETLISTS, FLAT_LIBS, FLAT_SDC,
# FLAT_SPEF, FLAT_BLOCK, FLAT_BLOCK_INSTANCES, FLAT_BLOCK_SPEF, FLAT_CORNER, FLAT_OUT and SIGNOFF_MODE in the environment.
# FLAT_TRIAL=1 allows a top without parasitics and marks every result as a trial.

set design $::env(FLAT_DESIGN)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL)}]
set spef [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set block_instances [expr {$block ne "" ? $::env(FLAT_BLOCK_INSTANCES) : {}}]
set block_spef [expr {$block ne "" ? $::env(FLAT_BLOCK_SPEF) : ""}]
set typical_only [expr {[info exists ::env(FLAT_TYPICAL_ONLY)] ? $::env(FLAT_TYPICAL_ONLY) : {}}]
set label "$design $mode $corner[expr {$trial ? " (trial)" : ""}]"
set failures {}
file mkdir $out_dir

# Report one failure
proc fail {text} {
  global failures
  lappend failures $text
  puts "flat: FAIL $text"
}

# Write the session's result line and stop
proc finish {setup_wns setup_tns setup_count hold_wns hold_tns hold_count} {
  global failures out_dir design mode corner trial label
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set handle [open $out_dir/result.txt w]
  puts $handle [join [list $design $mode $corner [expr {$trial ? "trial" : "final"}] \
                        $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $verdict] "\t"]
  foreach text $failures {
    puts $handle "failure\t$text"
  }
  close $handle
  puts "flat: $label $verdict with [llength $failures] failures"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Stop at a missing input
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
if {$spef ne "" || !$trial} {
  lappend inputs $spef
}
if {$block ne ""} {
  lappend inputs $block_spef
}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} {
    fail "input: missing file '$path'"
  }
}
if {[llength $failures]} {
  finish - - - - - -
}
puts "flat: $label, [llength $::env(FLAT_LIBS)] Liberty files, netlists $::env(FLAT_NETLISTS)"

# Read the cells
# The platform's Liberty repeats a few attribute definitions; those warnings say nothing about the design.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "read: Liberty $lib: $message"
    finish - - - - - -
  }
}

# Read and link the netlists
# Without -no_black_boxes a missing module would become an empty box and its paths would vanish.
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    fail "read: netlist $netlist: $message"
    finish - - - - - -
  }
}
if {[catch {link_design -no_black_boxes $design} message] || [sta::top_instance] eq "NULL"} {
  fail "read: link of $design: $message"
  finish - - - - - -
}
puts "flat: linked $design with [llength [get_cells -hierarchical *]] instances"

# Find the copies of the block
if {$block ne ""} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $block"] {
    lappend found [get_full_name $cell]
  }
  foreach instance $block_instances {
    if {[lsearch -exact $found $instance] < 0} {
      fail "read: no instance $instance of $block"
    }
  }
  foreach instance $found {
    if {[lsearch -exact $block_instances $instance] < 0} {
      fail "read: $instance of $block would have no parasitics"
    }
  }
  puts "flat: $block instances $found"
}

# Read parasitics and count what the reader refused
proc read_parasitics {path args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $path} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $text]
  if {$status || $warnings} {
    fail "read: $path [join $args] gave [expr {$status ? $message : "$warnings warnings"}]"
    puts [join [lrange [split $text "\n"] 0 4] "\n"]
  } else {
    puts "flat: read $path [join $args]"
  }
}
if {$spef ne ""} {
  read_parasitics $spef
}
foreach instance $block_instances {
  if {[llength [get_cells -quiet $instance]]} {
    read_parasitics $block_spef -path $instance
  }
}

# Count loaded nets left without parasitics
# A tie cell whose output the flow left unconnected has no wire and no entry in the SPEF, and loads nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial 0
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated [string trim $line]
    }
  }
}
if {$spef eq "" && $trial} {
  puts "flat: trial without the top's parasitics, [llength $unannotated] loaded drivers unannotated"
} elseif {[llength $unannotated] || $partial} {
  fail "read: [llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4], $partial partly annotated"
}

# Read the constraints with the clock tree built
# The SDC's port budgets count from the mean clock arrival over the registers that the session holds. Flat, that takes
# in the lanes' registers, which the top's own timing, with the lanes as macros, leaves out.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "read: constraints $::env(FLAT_SDC) in mode $mode: $message"
  finish - - - - - -
}
set_propagated_clock [all_clocks]
puts "flat: clocks [lmap clock [all_clocks] {get_name $clock}]"

# Release clock gates held open
# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held at 1 (the lane gates in shift mode), which
# leaves every register behind it unclocked. Such a pin is set unknown, so the clock passes, and its own enable check
# is left out.
set released {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin_name {ENA SE} {
    set pin [get_pins [get_full_name $cell]/$pin_name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend released [get_full_name $pin]
    }
  }
}
suppress_msg 1521
foreach pin_name $released {
  set_logic_dc [get_pins $pin_name]
}
if {[llength $released]} {
  puts "flat: note: clock gate pins held at 1 set unknown: [join $released {, }]"
}

# Derate the macros that have only a typical view
# The lane's own constraints give its sum macros this derate; flat under the top, nothing else does.
foreach cell_name $typical_only {
  set cells [get_lib_cells -quiet */$cell_name]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Check the constraints reach every register and endpoint
if {![llength [all_clocks]]} {
  fail "constraints: no clock is defined"
}
proc bounded {direction name} {
  set objects [expr {$direction eq "from" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {![llength $objects]} {
    return 0
  }
  if {$direction eq "from" && [sta::pin_sim_logic_value [sta::get_port_pin $objects]] in {0 1}} {
    return 1
  }
  foreach end [find_timing_paths -$direction $objects -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      return 1
    }
  }
  return 0
}
set categories {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach category $categories {
  set flags [lmap name $categories {expr {$name eq $category}}]
  foreach problem [sta::check_timing_cmd {*}$flags] {
    set objects [lrange $problem 1 end]
    # Asynchronous inputs are bounded by set_max_delay alone, with no input delay, and check_setup counts them and
    # their synchronizers' first stages as unconstrained; an input held by case analysis needs no delay either.
    set bound {}
    if {$category in {no_input_delay unconstrained_endpoints} && [llength $objects] <= 100} {
      set direction [expr {$category eq "no_input_delay" ? "from" : "to"}]
      set open {}
      foreach name $objects {
        if {$name in $released || [bounded $direction $name]} {
          lappend bound $name
        } else {
          lappend open $name
        }
      }
      set objects $open
    }
    if {[llength $bound]} {
      puts "flat: note: bounded by set_max_delay or held constant ($category) [join $bound {, }]"
    }
    if {[llength $objects]} {
      set more [expr {[llength $objects] > 5 ? " and [expr {[llength $objects] - 5}] more" : ""}]
      fail "constraints: $category [llength $objects]: [join [lrange $objects 0 4] {, }]$more"
    }
  }
}

# Slack and totals
proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return -
  }
  format %.1f [expr {$seconds * 1e12}]
}
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
puts "flat: $label setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $out_dir/hold.rpt

# List every endpoint with negative slack, worst first
set counts {}
set handle [open $out_dir/violations.txt w]
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -slack_max -1e-15 -group_path_count 100000 -endpoint_path_count 1]
  dict set counts $check [llength $ends]
  set rows {}
  foreach end $ends {
    lappend rows [list [picoseconds [$end slack]] [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row $rows {
    puts $handle "$check [lindex $row 0] [lindex $row 1] -> [lindex $row 2]"
  }
  if {[llength $rows]} {
    fail "slack: [llength $rows] $check endpoints with negative slack, worst first in $out_dir/violations.txt"
    foreach row [lrange $rows 0 9] {
      puts "flat:   $check [lindex $row 0] ps at [lindex $row 2]"
    }
  }
}
close $handle

finish $setup_wns $setup_tns [dict get $counts setup] $hold_wns $hold_tns [dict get $counts hold]
