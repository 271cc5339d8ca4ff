# Clock tree stage

source $::env(COMMON_DIR)/open.tcl
source $::env(COMMON_DIR)/corners.tcl
open_corners $::env(BUILD_DIR)/3_place.odb
read_constraints
source $::env(LEVEL_DIR)/cts.tcl
set block [ord::get_db_block]

# Estimate clock wires on the tree's layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the SRAMs' clock pins off the clock net
# Hardened blocks with a tree of their own are not among these masters, so their clock pins stay on the net.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins held out of the tree"

# Place each hardened block's clock gate beside the block's clock pin
# The gate drives that pin alone, and the block's own tree starts there. Placed for wirelength, two gates that share
# an enable stood together, 136 um from one of their pins.
set block_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_blocks} {
    continue
  }
  set pin [$inst findITerm $block_clock_pin]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: [$inst getName]/$block_clock_pin has no driving cell"
  }
  set gate [$driver getInst]
  set gate_master [$gate getMaster]
  set box [$inst getBBox]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set gap [expr {2 * [$gate_master getHeight]}]
  set edges [list [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north \
    [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    south {
      $gate setLocation $pin_x [expr {[$box yMin] - $gap}]
    }
    north {
      $gate setLocation $pin_x [expr {[$box yMax] + $gap}]
    }
    west {
      $gate setLocation [expr {[$box xMin] - [$gate_master getWidth] - $gap}] $pin_y
    }
    east {
      $gate setLocation [expr {[$box xMax] + $gap}] $pin_y
    }
  }
  dict set block_gates $inst $gate
  puts "cts: [$gate getName] moved beside [$inst getName]/$block_clock_pin"
}

# Build the tree
# Dummy loads are left out: with both corners loaded the tree builder finds no master for them (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# Collect the tree's leaf buffers with their places
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: the clock of [$inst getName] has no driving cell"
  }
  dict set leaves [$driver getInst] [lrange [$driver getAvgXY] 1 2]
}

# Give each macro clock pin a buffer, driven one level above the nearest leaf buffer
# A macro clock pin loads 25 fF, 20 times a flop's, so its buffer is slower than a leaf buffer. Driven from the leaf
# level the macros were clocked 70 ps after the flops, which cost hold buffers on every macro input.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set buffer_width [$buffer_master getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set nearest NULL
    set nearest_distance 0
    dict for {leaf place} $leaves {
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set branch [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
    set source_net [[$branch findITerm A] getNet]
    set name [string map {\\ {} [ {} ] {} . _} [$inst getName]]_$pin_name
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set buffer_x [expr {$pin_x - $buffer_width - 200}]
    } else {
      set buffer_x [expr {$pin_x + 200}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "cts: [$inst getName]/$pin_name clocked by [$buffer getName] from [$source_net getName]"
  }
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Read a block's clock tree delay from its Liberty: the mean of its shortest and longest paths
proc liberty_tree_delay {master pin_name} {
  foreach lib $::env(LIB_FILES) {
    if {![string match *$master* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set in_pin 0
    set path ""
    set delays {}
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set in_pin [expr {$name eq $pin_name}]
      } elseif {$in_pin && [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
        set path $side
      } elseif {$in_pin && $path ne "" && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
        lappend delays $value
        set path ""
      }
    }
    close $file
    if {[llength $delays]} {
      return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
  error "cts: no Liberty in LIB_FILES gives a clock tree path for $master/$pin_name"
}

# Arrival at a block's registers less the mean arrival at the top's registers, at the slow corner
proc block_offset {inst tree_delay} {
  global block_clock_pin block_clock
  set pin_arrival [get_property [get_pins [$inst getName]/$block_clock_pin] arrival_max_rise]
  return [expr {$pin_arrival + $tree_delay - [mean_clock_arrival $block_clock slow]}]
}

# Remove tree buffers left without a load, up to the first that still drives one
proc prune_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Balance each hardened block against the registers
# The tree builder puts the blocks' clock gates on a short tree of their own, apart from the registers' tree. A
# block's registers are clocked its Liberty's clock tree delay after its pin, so while they come after the mean of the
# top's registers, the gate's clock input is moved up its tree a level at a time, as long as that brings them nearer.
if {[dict size $block_gates]} {
  set_propagated_clock [all_clocks]
  dict for {inst gate} $block_gates {
    set tree_delay [liberty_tree_delay [[$inst getMaster] getName] $block_clock_pin]
    set gate_input [$gate findITerm $gate_clock_pin]
    set leaf_net [$gate_input getNet]
    set offset [block_offset $inst $tree_delay]
    set start $offset
    set levels 0
    while {$offset > 0} {
      set net [$gate_input getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
        break
      }
      $gate_input disconnect
      $gate_input connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      set next [block_offset $inst $tree_delay]
      if {abs($next) >= abs($offset)} {
        $gate_input disconnect
        $gate_input connect $net
        estimate_parasitics -placement
        break
      }
      set offset $next
      incr levels
    }
    prune_branch $leaf_net
    puts [format "cts: %s clocked %d levels above its leaf; its tree %.1f ps, its registers %+.1f ps from the mean, %+.1f ps before" \
      [$inst getName] $levels $tree_delay $offset $start]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Constrain the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners "cts before repair"

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "cts"

write_db $::env(BUILD_DIR)/4_cts.odb
