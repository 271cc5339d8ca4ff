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

# Put a root buffer on the sink nearest the sinks' centroid and move the sinks onto its net
# The centroid itself may fall on a macro.
proc add_clock_root {name net_name clock_net sinks} {
  global clock_buffer
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set nearest_distance -1
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest_distance $distance
      set root_x $x
      set root_y $y
    }
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_net
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set microns [$block getDbUnitsPerMicron]
  puts [format "cts: %d sinks on %s, root at (%.1f, %.1f) um" [llength $sinks] $net_name \
    [expr {double($root_x) / $microns}] [expr {double($root_y) / $microns}]]
  return $root
}

# Split the clock into register trees for the west strip, the channel and the south strip, and a tree of the lanes'
# clock gates
# Built as one tree, the registers' root stands at the centre of their bounding box, the lanes' corner, and the
# branch to the west strip leaves it through the channel above u_lane1, whose detours at global route spread the
# west strip's clock arrivals over 600 ps. Each region's registers, and the lanes' clock gates, get a root buffer of
# their own instead, driven straight from the clock port's net. The roots are balanced once the trees are built.
set tree_nets {}
set region_roots {}
set region_sinks {}
if {[info exists register_tree_west_edge]} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set gate_pins {}
  dict for {inst gate} $block_gates {
    lappend gate_pins [$gate findITerm $gate_clock_pin]
  }
  set west_edge [expr {round($register_tree_west_edge * [$block getDbUnitsPerMicron])}]
  set channel_floor [expr {round($register_tree_channel_floor * [$block getDbUnitsPerMicron])}]
  foreach region {west channel south} {
    dict set region_sinks $region {}
  }
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $gate_pins} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {$x < $west_edge} {
      dict lappend region_sinks west $iterm
    } elseif {$y >= $channel_floor} {
      dict lappend region_sinks channel $iterm
    } else {
      dict lappend region_sinks south $iterm
    }
  }
  dict for {region sinks} $region_sinks {
    if {![llength $sinks]} {
      error "cts: no registers in the $region region"
    }
    dict set region_roots $region [add_clock_root clkroot_$region clk_regs_$region $clock_net $sinks]
    lappend tree_nets clk_regs_$region
  }
  if {[llength $gate_pins]} {
    dict set region_roots gates [add_clock_root clkroot_gates clk_gates $clock_net $gate_pins]
    lappend tree_nets clk_gates
  }

  # List the other clocks' nets too, since the tree builder builds only the listed nets
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne $clock_net} {
        lappend tree_nets [[$bterm getNet] getName]
      }
    }
  }
}

# Build the tree
# Dummy loads are left out: with both corners loaded the tree builder finds no master for them (CTS-0118). With
# split registers the port's net is left to the long-wire repair, so that its wire to the west root stays in the
# strips.
set tree_options {}
if {[llength $tree_nets]} {
  set tree_options [list -clk_nets $tree_nets]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load {*}$tree_options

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

# Slow-corner lateness of each root: the mean clock arrival at its registers, or for the clock gates the mean of
# the lanes' pin arrivals plus their trees
proc root_lateness {region_sinks} {
  global block_gates block_clock_pin
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set lateness {}
  dict for {region sinks} $region_sinks {
    set sum 0.0
    foreach iterm $sinks {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {![dict exists $arrivals $name]} {
        error "cts: no clock arrival at $name"
      }
      set sum [expr {$sum + [dict get $arrivals $name]}]
    }
    dict set lateness $region [expr {$sum / [llength $sinks]}]
  }
  if {[dict size $block_gates]} {
    set sum 0.0
    dict for {inst gate} $block_gates {
      set pin_arrival [get_property [get_pins [$inst getName]/$block_clock_pin] arrival_max_rise]
      set sum [expr {$sum + $pin_arrival + [liberty_tree_delay [[$inst getMaster] getName] $block_clock_pin]}]
    }
    dict set lateness gates [expr {$sum / [dict size $block_gates]}]
  }
  return $lateness
}

# Balance the split trees with buffers ahead of the earlier roots
# Each root but the latest takes one buffer at a time between the clock net and itself, for as long as that brings
# it nearer the latest.
if {[dict size $region_roots]} {
  set_propagated_clock [all_clocks]
  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  set lateness [root_lateness $region_sinks]
  set target [tcl::mathfunc::max {*}[dict values $lateness]]
  dict for {region root} $region_roots {
    set gap [expr {$target - [dict get $lateness $region]}]
    set start $gap
    lassign [$root getLocation] root_x root_y
    set stages 0
    while {$gap > 0 && $stages < $register_tree_max_stages} {
      set root_input [$root findITerm A]
      set upper_net [$root_input getNet]
      set stage [odb::dbInst_create $block $buffer_master clkdelay_${region}_$stages]
      $stage setLocation $root_x $root_y
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect $upper_net
      set stage_net [odb::dbNet_create $block clkdelaynet_${region}_$stages]
      $stage_net setSigType CLOCK
      [$stage findITerm Y] connect $stage_net
      $root_input disconnect
      $root_input connect $stage_net
      estimate_parasitics -placement
      set next [expr {$target - [dict get [root_lateness $region_sinks] $region]}]
      if {abs($next) >= abs($gap)} {
        $root_input disconnect
        $root_input connect $upper_net
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        estimate_parasitics -placement
        break
      }
      set gap $next
      incr stages
    }
    puts [format "cts: %s root %d buffers later; %.1f ps before the latest root, %.1f ps at first" $region $stages \
      $gap $start]
  }
  detailed_placement
  estimate_parasitics -placement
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
