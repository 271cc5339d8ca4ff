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

# Hold uncertainty at the lanes' clock pins in ps, for repair only
# The lane's timing model hides about 10 ps of hold: flat timing of run are_top_keepout read -14.1 ps at FF on 52
# paths from the relays into u_lane1's registers, where sign-off on the model read -3.9 ps on 7. A hold margin of
# 30 ps everywhere instead asked for 11,036 hold buffers, mostly on scan links, and stopped (RSZ-0060).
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
