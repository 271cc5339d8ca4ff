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
reason = "static while mbist_en is high; taken into are_mbist_ctrl when the synchronized enable arrives"

# APB bridge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request, through are_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held while the request is high; taken on clk once the synchronized request is seen"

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
