include = ["signoff/are_top.limits.toml", "signoff/are_top.sources.toml"]
design = "design.json"

# Lane views
# The lane flow writes them beside its GDS. CI builds the lane only through placement, so its early run of the top
# sets lane_views to the views written from the placed lane (build/top/lane_views).
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# Wire rules of the kit over the whole die
# The kit's deck runs on a sample of a large die's windows, and its M1 to M3 and M8 to M9 spacing rules drop
# every pair that touches a line end. This deck judges bends on M4 to M7 and the spacing of each facing pair of
# edges by both edges' lengths, everywhere.
[decks]
own = ["signoff/decks/wire_rules.drc"]

# Modes
# The SDC takes the mode from SIGNOFF_MODE; its drivers stay in, since no timing view of the top is written here.
[[mode]]
name = "func"
sdc = ["sdc/are_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/are_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/are_top.sdc"]

# History, scale and sum macros: the kit's views with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Lane partition, hardened
# Its layout is the lane flow's GDS, which the lane's own sign-off run checks with DRC and LVS.
[[macro]]
name = "are_lane"
lef = "$lane_views/are_lane.lef"
lib = { slow = "$lane_views/are_lane_slow.lib", typical = "$lane_views/are_lane_typical.lib", fast = "$lane_views/are_lane_fast.lib" }
gds = "build/lane/final.gds"
report = "build/signoff/are_lane/report.json"

# Constant outputs and unread inputs of the final netlist
[[allow]]
what = "constant_output"
names = ["amax_tx_data[31]"]
reason = "bit 31 of an amax word sits between the tensor tag and the 31-bit magnitude of the largest absolute value, and is always sent as 0"

[[allow]]
what = "constant_output"
names = ["prdata[16]", "prdata[18]", "prdata[19]", "prdata[21]", "prdata[23]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "every register reads 0 in bits 16 to 31 but the ID register, whose value 0x41524501 has these bits at 0"

[[allow]]
what = "unread_input"
names = ["amax_rx_data[31]"]
reason = "bit 31 of an amax word is always 0 from a peer, so the receiver takes only the tag and the magnitude"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses"

[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the widest writable field is eight bits, so the upper bits of a write are dropped"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the bridge takes address, direction and data in the setup phase, when psel is first seen, and holds pready low until the core answers, so the access phase's penable adds nothing it needs"

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 0 to 2 after placement"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset, asserted and released through are_reset_sync on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so scan controls the reset while shifting"

# APB reset
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "mbist"]
reason = "outside reset, asserted and released through are_reset_sync on pclk"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so scan controls the reset while shifting"

# Power handshake and BIST enable
[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_req"]
reason = "power manager's request, through are_sync in are_pwr_ctrl"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "tester's BIST enable, through are_sync in are_mbist_ctrl"

[[crossing]]
scheme = "qualified"
from = ["mbist_algo"]
modes = ["func"]
reason = "static while mbist_en is high; taken into are_mbist_ctrl when the synchronized enable arrives"

# In mbist the SDC holds mbist_en at 1, so its synchronizer is no crossing there and the algorithm's capture has no
# listed synchronizer to follow from; func, where mbist_en is free, judges the same structure.
[[crossing]]
scheme = "static"
from = ["mbist_algo"]
modes = ["mbist"]
reason = "static while mbist_en is high; the structure is judged in func, where mbist_en is free"

# APB bridge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request, through are_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held while the request is high and not reset, so that presetn clearing the request cannot change them while the synchronized request is still high; loaded only when a request starts, and taken on clk once the synchronized request is seen"

# APB bridge, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge"]
reason = "four-phase acknowledge, through are_sync on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "held while the acknowledge is high; taken on pclk once the synchronized acknowledge is seen"

# Port budgets the specification leaves to the design
# The streams and the amax port keep their functional budgets while shifting. Status outputs leave core flops for
# slow receivers and get half the period; the test pins get a fifth of their clock's period.
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["amax_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["irq", "pwr_iso_ack", "mbist_done", "mbist_fail"]
output_pct = [0, 50]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

# Faults the bench must catch
[[fault]]
name = "amax_pending_pop"
patch = "tests/faults/amax_pending_pop.patch"
fails = "bench"
