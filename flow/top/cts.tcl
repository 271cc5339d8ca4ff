# Top clock tree settings

# Tree cells and wires
# Clock wires are estimated on M5, whose resistance is far below the platform's average clock wire.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# History and scale macro clock pins
# The tree builder would put them on a macro tree of their own, clocked well before the flops around them, so they
# join the register tree after it is built.
set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_clock_pins {clk}

# Lanes, each with a tree of its own behind its clock gate
set tree_blocks {are_lane}
set block_clock clk
set block_clock_pin clk
set gate_clock_pin CLK

# Repair margins in ps
set setup_margin 20
set hold_margin 15

# Hold uncertainty into the lanes in ps, for repair only, at the lanes' clock pins
# The lane's timing model hides about 10 ps of hold (the pins' 18 ps take the place of the clock's 8): flat timing
# of run are_top_keepout read -14.1 ps at FF on 52 paths from the relays into u_lane1's registers, where sign-off on
# the model read -3.9 ps on 7. A hold margin of 30 ps everywhere instead asked for 11,036 hold buffers, mostly on
# scan links, and stopped (RSZ-0060).
set lane_hold_uncertainty 18

# Setup repair passes, as at placement
set setup_repair_options {-max_passes 3}

# Register tree regions in um
# Registers west of the lanes' west edge form the west tree, those east of it and above u_lane1's top edge the
# channel's tree, and the rest the south strip's. An earlier root takes at most this many buffers to meet the latest.
set clock_port clk
set register_tree_west_edge 71.0
set register_tree_channel_floor 103.7
set register_tree_max_stages 24

# Hold uncertainty out of the lanes in ps, for repair only, at the clock pin of each register that a lane output
# reaches
# A pin's uncertainty takes the place of the clock's 8 ps (sdc/are_top.sdc), so the lanes' clock pins above add 10 ps
# and this adds 12. Flat timing of run are_top_clamps read -2.7 ps at FF at u_amax.lmax_relay_set0[112]/D, from a flop
# of u_lane3, where sign-off on the model read +4.1 ps: 6.8 ps hidden on that path, and some 5 ps more left for the
# others. The repair then had the uncertainty only at the lanes' own clock pins, at which no path that a lane
# launches is captured.
set lane_output_hold_uncertainty 20

# Set the hold uncertainty of the repair at the lanes' clock pins and at the registers that lane outputs reach, and
# return the pins, for unset_clock_uncertainty
proc set_lane_hold_uncertainty {} {
  global lane_hold_uncertainty lane_output_hold_uncertainty
  set lanes [get_cells -filter "ref_name == are_lane"]
  set lane_pins [get_pins -of_objects $lanes -filter "name == clk"]
  # Registers by their database names, and the nets that the lanes drive
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $register] getName] 1
  }
  set block [ord::get_db_block]
  set front {}
  foreach lane $lanes {
    foreach iterm [[$block findInst [get_full_name $lane]] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  # Follow the nets through combinational cells to the registers that they reach
  set seen [dict create]
  set captured [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $registers $name]} {
          dict set captured $name 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  set register_pins {}
  foreach clock_pin [all_registers -clock_pins] {
    if {[dict exists $captured [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getName]]} {
      lappend register_pins $clock_pin
    }
  }
  if {![llength $register_pins]} {
    error "lane hold: no register reached from a lane output"
  }
  set_clock_uncertainty -hold $lane_hold_uncertainty $lane_pins
  set_clock_uncertainty -hold $lane_output_hold_uncertainty $register_pins
  puts "lane hold: $lane_hold_uncertainty ps at [llength $lane_pins] lane clock pins,\
    $lane_output_hold_uncertainty ps at [llength $register_pins] registers that lane outputs reach"
  return [concat $lane_pins $register_pins]
}
