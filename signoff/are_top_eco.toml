# Top level after the ECO pass on detoured routes
# The same configuration and limits as signoff/are_top.toml, which this includes, with the check that the third ECO
# pass (flow/top/eco_detour_stage.tcl) changed only what an ECO may: it starts from the second pass's routed database
# and may add, remove and resize buffers, resize and swap gates, and route nets anew, but keeps every register, the
# logic between them, the clock tree, the pins and the outline. `make signoff` runs the top's sign-off with this file.
include = ["signoff/are_top.toml"]
name = "are_top"

[frozen]
start = "build/top/6_eco_pass2.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the third ECO pass repairs timing and slew on the second pass's routed database, routing its detoured nets anew"

# The pass's own targets: setup and hold met in every mode and corner, and a clean route
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "router_violations"
max = 0
