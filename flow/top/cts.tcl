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

# Setup repair passes, as at placement
set setup_repair_options {-max_passes 3}
