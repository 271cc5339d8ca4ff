# Lane clock tree settings

# Tree cells and wires
# Clock wires are estimated on M5, whose resistance is far below the platform's average clock wire.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# Sum macro clock pins
# These join the register tree after it is built, so the macros are clocked with the flops around them.
set macro_masters {fakeregfile_128x64}
set macro_clock_pins {rclk wclk}

# Hardened blocks with a tree of their own
set tree_blocks {}

# Repair margins in ps
# Hold keeps 15 ps for the flat timing at the top, which ran a few ps worse than the block alone.
set setup_margin 20
set hold_margin 15

# Setup repair runs until it stops gaining
set setup_repair_options {}
