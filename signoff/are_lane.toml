include = "signoff/are_lane.limits.toml"
design = "designs/are_lane.json"

[files]
synth = "build/lane/synth/1_2_yosys.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# Wire rules of the kit over the whole die
# The kit's deck runs on a sample of a large die's windows, and its M1 to M3 and M8 to M9 spacing rules drop
# every pair that touches a line end. This deck judges bends on M4 to M7 and the spacing of each facing pair of
# edges by both edges' lengths, everywhere.
[decks]
own = ["signoff/decks/wire_rules.drc"]

[[mode]]
name = "func"
sdc = ["sdc/are_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/are_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/are_lane.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the flow swaps the lane's flops for scan flops and stitches the chain from scan_in to scan_out after placement"

# Port budgets: half the period on each side of the boundary
# Every lane input comes from a relay flop in the top and every output goes to the top's clamp and relay flop.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
