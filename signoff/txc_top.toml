include = "signoff/txc_top.limits.toml"
design = "designs/txc_top.json"

[files]
synth = "build/synth/txc_top/synth.v"
def = "build/flow/txc_top/finish.def"
gds = "build/flow/txc_top/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/txc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "txc_slice"
lef = "build/flow/txc_slice/abstract/txc_slice.lef"
gds = "build/flow/txc_slice/finish.gds"
lib = { slow = "build/flow/txc_slice/abstract/txc_slice_slow.lib", typical = "build/flow/txc_slice/abstract/txc_slice_typical.lib", fast = "build/flow/txc_slice/abstract/txc_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "both reset pins are asynchronous and reach only their three-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req_q*", "u_ring_node.snap_req_q*", "u_core_ctrl.cfg_ack_q*", "u_core_ctrl.cfg_pull_q*", "u_core_ctrl.snap_ack_q*"]
reason = "levels of the four-phase configuration and snapshot handshakes, each on its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_data_q*", "u_core_ctrl.snap_data_q*"]
reason = "configuration and counter words held stable by their handshakes and copied only when the synchronized request or acknowledge allows"

# POWER FEEDS
# The chip's micro-bumps, as the integration notes assume them: 16 um pads,
# each rail's on a 50 um grid, VDD centred at (25 + 50i, 25 + 50j) and VSS
# offset by 25 um in x and y, with a feed at each M9 strap of the rail under
# a pad, at the pad's centre.
[power]
sources.VDD = [["M9", 20.0, 25.0], ["M9", 30.0, 25.0], ["M9", 20.0, 75.0], ["M9", 30.0, 75.0], ["M9", 20.0, 125.0], ["M9", 30.0, 125.0], ["M9", 20.0, 175.0], ["M9", 30.0, 175.0], ["M9", 20.0, 225.0], ["M9", 30.0, 225.0], ["M9", 70.0, 25.0], ["M9", 80.0, 25.0], ["M9", 70.0, 75.0], ["M9", 80.0, 75.0], ["M9", 70.0, 125.0], ["M9", 80.0, 125.0], ["M9", 70.0, 175.0], ["M9", 80.0, 175.0], ["M9", 70.0, 225.0], ["M9", 80.0, 225.0], ["M9", 120.0, 25.0], ["M9", 130.0, 25.0], ["M9", 120.0, 75.0], ["M9", 130.0, 75.0], ["M9", 120.0, 125.0], ["M9", 130.0, 125.0], ["M9", 120.0, 175.0], ["M9", 130.0, 175.0], ["M9", 120.0, 225.0], ["M9", 130.0, 225.0], ["M9", 170.0, 25.0], ["M9", 180.0, 25.0], ["M9", 170.0, 75.0], ["M9", 180.0, 75.0], ["M9", 170.0, 125.0], ["M9", 180.0, 125.0], ["M9", 170.0, 175.0], ["M9", 180.0, 175.0], ["M9", 170.0, 225.0], ["M9", 180.0, 225.0], ["M9", 220.0, 25.0], ["M9", 230.0, 25.0], ["M9", 220.0, 75.0], ["M9", 230.0, 75.0], ["M9", 220.0, 125.0], ["M9", 230.0, 125.0], ["M9", 220.0, 175.0], ["M9", 230.0, 175.0], ["M9", 220.0, 225.0], ["M9", 230.0, 225.0], ["M9", 270.0, 25.0], ["M9", 280.0, 25.0], ["M9", 270.0, 75.0], ["M9", 280.0, 75.0], ["M9", 270.0, 125.0], ["M9", 280.0, 125.0], ["M9", 270.0, 175.0], ["M9", 280.0, 175.0], ["M9", 270.0, 225.0], ["M9", 280.0, 225.0]]
sources.VSS = [["M9", 45.0, 50.0], ["M9", 55.0, 50.0], ["M9", 45.0, 100.0], ["M9", 55.0, 100.0], ["M9", 45.0, 150.0], ["M9", 55.0, 150.0], ["M9", 45.0, 200.0], ["M9", 55.0, 200.0], ["M9", 95.0, 50.0], ["M9", 105.0, 50.0], ["M9", 95.0, 100.0], ["M9", 105.0, 100.0], ["M9", 95.0, 150.0], ["M9", 105.0, 150.0], ["M9", 95.0, 200.0], ["M9", 105.0, 200.0], ["M9", 145.0, 50.0], ["M9", 155.0, 50.0], ["M9", 145.0, 100.0], ["M9", 155.0, 100.0], ["M9", 145.0, 150.0], ["M9", 155.0, 150.0], ["M9", 145.0, 200.0], ["M9", 155.0, 200.0], ["M9", 195.0, 50.0], ["M9", 205.0, 50.0], ["M9", 195.0, 100.0], ["M9", 205.0, 100.0], ["M9", 195.0, 150.0], ["M9", 205.0, 150.0], ["M9", 195.0, 200.0], ["M9", 205.0, 200.0], ["M9", 245.0, 50.0], ["M9", 255.0, 50.0], ["M9", 245.0, 100.0], ["M9", 255.0, 100.0], ["M9", 245.0, 150.0], ["M9", 255.0, 150.0], ["M9", 245.0, 200.0], ["M9", 255.0, 200.0]]
