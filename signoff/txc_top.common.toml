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
# each rail's on a 50 um grid, VSS half a pitch from VDD in x and y, the
# two centred on the die. Each pad feeds every M9 strap of its rail that
# lies whole under it, along the pad's length.
[power]
# BEGIN BUMP FEEDS
# Written by flow/power/bump_map.py from the grid's M9 straps: 6 x 5 pads
# of 16 um a rail on a 50 um pitch.
sources.VDD = [["M9", 12.000, 3.890], ["M9", 12.000, 5.890], ["M9", 12.000, 7.890], ["M9", 12.000, 9.890], ["M9", 12.000, 11.890], ["M9", 12.000, 13.890], ["M9", 12.000, 15.890], ["M9", 12.000, 17.890], ["M9", 6.000, 3.890], ["M9", 6.000, 5.890], ["M9", 6.000, 7.890], ["M9", 6.000, 9.890], ["M9", 6.000, 11.890], ["M9", 6.000, 13.890], ["M9", 6.000, 15.890], ["M9", 6.000, 17.890], ["M9", 12.000, 53.890], ["M9", 12.000, 55.890], ["M9", 12.000, 57.890], ["M9", 12.000, 59.890], ["M9", 12.000, 61.890], ["M9", 12.000, 63.890], ["M9", 12.000, 65.890], ["M9", 12.000, 67.890], ["M9", 6.000, 53.890], ["M9", 6.000, 55.890], ["M9", 6.000, 57.890], ["M9", 6.000, 59.890], ["M9", 6.000, 61.890], ["M9", 6.000, 63.890], ["M9", 6.000, 65.890], ["M9", 6.000, 67.890], ["M9", 12.000, 103.890], ["M9", 12.000, 105.890], ["M9", 12.000, 107.890], ["M9", 12.000, 109.890], ["M9", 12.000, 111.890], ["M9", 12.000, 113.890], ["M9", 12.000, 115.890], ["M9", 12.000, 117.890], ["M9", 6.000, 103.890], ["M9", 6.000, 105.890], ["M9", 6.000, 107.890], ["M9", 6.000, 109.890], ["M9", 6.000, 111.890], ["M9", 6.000, 113.890], ["M9", 6.000, 115.890], ["M9", 6.000, 117.890], ["M9", 12.000, 153.890], ["M9", 12.000, 155.890], ["M9", 12.000, 157.890], ["M9", 12.000, 159.890], ["M9", 12.000, 161.890], ["M9", 12.000, 163.890], ["M9", 12.000, 165.890], ["M9", 12.000, 167.890], ["M9", 6.000, 153.890], ["M9", 6.000, 155.890], ["M9", 6.000, 157.890], ["M9", 6.000, 159.890], ["M9", 6.000, 161.890], ["M9", 6.000, 163.890], ["M9", 6.000, 165.890], ["M9", 6.000, 167.890], ["M9", 12.000, 203.890], ["M9", 12.000, 205.890], ["M9", 12.000, 207.890], ["M9", 12.000, 209.890], ["M9", 12.000, 211.890], ["M9", 12.000, 213.890], ["M9", 12.000, 215.890], ["M9", 12.000, 217.890], ["M9", 6.000, 203.890], ["M9", 6.000, 205.890], ["M9", 6.000, 207.890], ["M9", 6.000, 209.890], ["M9", 6.000, 211.890], ["M9", 6.000, 213.890], ["M9", 6.000, 215.890], ["M9", 6.000, 217.890], ["M9", 66.000, 3.890], ["M9", 66.000, 5.890], ["M9", 66.000, 7.890], ["M9", 66.000, 9.890], ["M9", 66.000, 11.890], ["M9", 66.000, 13.890], ["M9", 66.000, 15.890], ["M9", 66.000, 17.890], ["M9", 60.000, 3.890], ["M9", 60.000, 5.890], ["M9", 60.000, 7.890], ["M9", 60.000, 9.890], ["M9", 60.000, 11.890], ["M9", 60.000, 13.890], ["M9", 60.000, 15.890], ["M9", 60.000, 17.890], ["M9", 54.000, 3.890], ["M9", 54.000, 5.890], ["M9", 54.000, 7.890], ["M9", 54.000, 9.890], ["M9", 54.000, 11.890], ["M9", 54.000, 13.890], ["M9", 54.000, 15.890], ["M9", 54.000, 17.890], ["M9", 66.000, 53.890], ["M9", 66.000, 55.890], ["M9", 66.000, 57.890], ["M9", 66.000, 59.890], ["M9", 66.000, 61.890], ["M9", 66.000, 63.890], ["M9", 66.000, 65.890], ["M9", 66.000, 67.890], ["M9", 60.000, 53.890], ["M9", 60.000, 55.890], ["M9", 60.000, 57.890], ["M9", 60.000, 59.890], ["M9", 60.000, 61.890], ["M9", 60.000, 63.890], ["M9", 60.000, 65.890], ["M9", 60.000, 67.890], ["M9", 54.000, 53.890], ["M9", 54.000, 55.890], ["M9", 54.000, 57.890], ["M9", 54.000, 59.890], ["M9", 54.000, 61.890], ["M9", 54.000, 63.890], ["M9", 54.000, 65.890], ["M9", 54.000, 67.890], ["M9", 66.000, 103.890], ["M9", 66.000, 105.890], ["M9", 66.000, 107.890], ["M9", 66.000, 109.890], ["M9", 66.000, 111.890], ["M9", 66.000, 113.890], ["M9", 66.000, 115.890], ["M9", 66.000, 117.890], ["M9", 60.000, 103.890], ["M9", 60.000, 105.890], ["M9", 60.000, 107.890], ["M9", 60.000, 109.890], ["M9", 60.000, 111.890], ["M9", 60.000, 113.890], ["M9", 60.000, 115.890], ["M9", 60.000, 117.890], ["M9", 54.000, 103.890], ["M9", 54.000, 105.890], ["M9", 54.000, 107.890], ["M9", 54.000, 109.890], ["M9", 54.000, 111.890], ["M9", 54.000, 113.890], ["M9", 54.000, 115.890], ["M9", 54.000, 117.890], ["M9", 66.000, 153.890], ["M9", 66.000, 155.890], ["M9", 66.000, 157.890], ["M9", 66.000, 159.890], ["M9", 66.000, 161.890], ["M9", 66.000, 163.890], ["M9", 66.000, 165.890], ["M9", 66.000, 167.890], ["M9", 60.000, 153.890], ["M9", 60.000, 155.890], ["M9", 60.000, 157.890], ["M9", 60.000, 159.890], ["M9", 60.000, 161.890], ["M9", 60.000, 163.890], ["M9", 60.000, 165.890], ["M9", 60.000, 167.890], ["M9", 54.000, 153.890], ["M9", 54.000, 155.890], ["M9", 54.000, 157.890], ["M9", 54.000, 159.890], ["M9", 54.000, 161.890], ["M9", 54.000, 163.890], ["M9", 54.000, 165.890], ["M9", 54.000, 167.890], ["M9", 66.000, 203.890], ["M9", 66.000, 205.890], ["M9", 66.000, 207.890], ["M9", 66.000, 209.890], ["M9", 66.000, 211.890], ["M9", 66.000, 213.890], ["M9", 66.000, 215.890], ["M9", 66.000, 217.890], ["M9", 60.000, 203.890], ["M9", 60.000, 205.890], ["M9", 60.000, 207.890], ["M9", 60.000, 209.890], ["M9", 60.000, 211.890], ["M9", 60.000, 213.890], ["M9", 60.000, 215.890], ["M9", 60.000, 217.890], ["M9", 54.000, 203.890], ["M9", 54.000, 205.890], ["M9", 54.000, 207.890], ["M9", 54.000, 209.890], ["M9", 54.000, 211.890], ["M9", 54.000, 213.890], ["M9", 54.000, 215.890], ["M9", 54.000, 217.890], ["M9", 114.000, 3.890], ["M9", 114.000, 5.890], ["M9", 114.000, 7.890], ["M9", 114.000, 9.890], ["M9", 114.000, 11.890], ["M9", 114.000, 13.890], ["M9", 114.000, 15.890], ["M9", 114.000, 17.890], ["M9", 108.000, 3.890], ["M9", 108.000, 5.890], ["M9", 108.000, 7.890], ["M9", 108.000, 9.890], ["M9", 108.000, 11.890], ["M9", 108.000, 13.890], ["M9", 108.000, 15.890], ["M9", 108.000, 17.890], ["M9", 114.000, 53.890], ["M9", 114.000, 55.890], ["M9", 114.000, 57.890], ["M9", 114.000, 59.890], ["M9", 114.000, 61.890], ["M9", 114.000, 63.890], ["M9", 114.000, 65.890], ["M9", 114.000, 67.890], ["M9", 108.000, 53.890], ["M9", 108.000, 55.890], ["M9", 108.000, 57.890], ["M9", 108.000, 59.890], ["M9", 108.000, 61.890], ["M9", 108.000, 63.890], ["M9", 108.000, 65.890], ["M9", 108.000, 67.890], ["M9", 114.000, 103.890], ["M9", 114.000, 105.890], ["M9", 114.000, 107.890], ["M9", 114.000, 109.890], ["M9", 114.000, 111.890], ["M9", 114.000, 113.890], ["M9", 114.000, 115.890], ["M9", 114.000, 117.890], ["M9", 108.000, 103.890], ["M9", 108.000, 105.890], ["M9", 108.000, 107.890], ["M9", 108.000, 109.890], ["M9", 108.000, 111.890], ["M9", 108.000, 113.890], ["M9", 108.000, 115.890], ["M9", 108.000, 117.890], ["M9", 114.000, 153.890], ["M9", 114.000, 155.890], ["M9", 114.000, 157.890], ["M9", 114.000, 159.890], ["M9", 114.000, 161.890], ["M9", 114.000, 163.890], ["M9", 114.000, 165.890], ["M9", 114.000, 167.890], ["M9", 108.000, 153.890], ["M9", 108.000, 155.890], ["M9", 108.000, 157.890], ["M9", 108.000, 159.890], ["M9", 108.000, 161.890], ["M9", 108.000, 163.890], ["M9", 108.000, 165.890], ["M9", 108.000, 167.890], ["M9", 114.000, 203.890], ["M9", 114.000, 205.890], ["M9", 114.000, 207.890], ["M9", 114.000, 209.890], ["M9", 114.000, 211.890], ["M9", 114.000, 213.890], ["M9", 114.000, 215.890], ["M9", 114.000, 217.890], ["M9", 108.000, 203.890], ["M9", 108.000, 205.890], ["M9", 108.000, 207.890], ["M9", 108.000, 209.890], ["M9", 108.000, 211.890], ["M9", 108.000, 213.890], ["M9", 108.000, 215.890], ["M9", 108.000, 217.890], ["M9", 162.000, 3.890], ["M9", 162.000, 5.890], ["M9", 162.000, 7.890], ["M9", 162.000, 9.890], ["M9", 162.000, 11.890], ["M9", 162.000, 13.890], ["M9", 162.000, 15.890], ["M9", 162.000, 17.890], ["M9", 156.000, 3.890], ["M9", 156.000, 5.890], ["M9", 156.000, 7.890], ["M9", 156.000, 9.890], ["M9", 156.000, 11.890], ["M9", 156.000, 13.890], ["M9", 156.000, 15.890], ["M9", 156.000, 17.890], ["M9", 162.000, 53.890], ["M9", 162.000, 55.890], ["M9", 162.000, 57.890], ["M9", 162.000, 59.890], ["M9", 162.000, 61.890], ["M9", 162.000, 63.890], ["M9", 162.000, 65.890], ["M9", 162.000, 67.890], ["M9", 156.000, 53.890], ["M9", 156.000, 55.890], ["M9", 156.000, 57.890], ["M9", 156.000, 59.890], ["M9", 156.000, 61.890], ["M9", 156.000, 63.890], ["M9", 156.000, 65.890], ["M9", 156.000, 67.890], ["M9", 162.000, 103.890], ["M9", 162.000, 105.890], ["M9", 162.000, 107.890], ["M9", 162.000, 109.890], ["M9", 162.000, 111.890], ["M9", 162.000, 113.890], ["M9", 162.000, 115.890], ["M9", 162.000, 117.890], ["M9", 156.000, 103.890], ["M9", 156.000, 105.890], ["M9", 156.000, 107.890], ["M9", 156.000, 109.890], ["M9", 156.000, 111.890], ["M9", 156.000, 113.890], ["M9", 156.000, 115.890], ["M9", 156.000, 117.890], ["M9", 162.000, 153.890], ["M9", 162.000, 155.890], ["M9", 162.000, 157.890], ["M9", 162.000, 159.890], ["M9", 162.000, 161.890], ["M9", 162.000, 163.890], ["M9", 162.000, 165.890], ["M9", 162.000, 167.890], ["M9", 156.000, 153.890], ["M9", 156.000, 155.890], ["M9", 156.000, 157.890], ["M9", 156.000, 159.890], ["M9", 156.000, 161.890], ["M9", 156.000, 163.890], ["M9", 156.000, 165.890], ["M9", 156.000, 167.890], ["M9", 162.000, 203.890], ["M9", 162.000, 205.890], ["M9", 162.000, 207.890], ["M9", 162.000, 209.890], ["M9", 162.000, 211.890], ["M9", 162.000, 213.890], ["M9", 162.000, 215.890], ["M9", 162.000, 217.890], ["M9", 156.000, 203.890], ["M9", 156.000, 205.890], ["M9", 156.000, 207.890], ["M9", 156.000, 209.890], ["M9", 156.000, 211.890], ["M9", 156.000, 213.890], ["M9", 156.000, 215.890], ["M9", 156.000, 217.890], ["M9", 216.000, 3.890], ["M9", 216.000, 5.890], ["M9", 216.000, 7.890], ["M9", 216.000, 9.890], ["M9", 216.000, 11.890], ["M9", 216.000, 13.890], ["M9", 216.000, 15.890], ["M9", 216.000, 17.890], ["M9", 210.000, 3.890], ["M9", 210.000, 5.890], ["M9", 210.000, 7.890], ["M9", 210.000, 9.890], ["M9", 210.000, 11.890], ["M9", 210.000, 13.890], ["M9", 210.000, 15.890], ["M9", 210.000, 17.890], ["M9", 204.000, 3.890], ["M9", 204.000, 5.890], ["M9", 204.000, 7.890], ["M9", 204.000, 9.890], ["M9", 204.000, 11.890], ["M9", 204.000, 13.890], ["M9", 204.000, 15.890], ["M9", 204.000, 17.890], ["M9", 216.000, 53.890], ["M9", 216.000, 55.890], ["M9", 216.000, 57.890], ["M9", 216.000, 59.890], ["M9", 216.000, 61.890], ["M9", 216.000, 63.890], ["M9", 216.000, 65.890], ["M9", 216.000, 67.890], ["M9", 210.000, 53.890], ["M9", 210.000, 55.890], ["M9", 210.000, 57.890], ["M9", 210.000, 59.890], ["M9", 210.000, 61.890], ["M9", 210.000, 63.890], ["M9", 210.000, 65.890], ["M9", 210.000, 67.890], ["M9", 204.000, 53.890], ["M9", 204.000, 55.890], ["M9", 204.000, 57.890], ["M9", 204.000, 59.890], ["M9", 204.000, 61.890], ["M9", 204.000, 63.890], ["M9", 204.000, 65.890], ["M9", 204.000, 67.890], ["M9", 216.000, 103.890], ["M9", 216.000, 105.890], ["M9", 216.000, 107.890], ["M9", 216.000, 109.890], ["M9", 216.000, 111.890], ["M9", 216.000, 113.890], ["M9", 216.000, 115.890], ["M9", 216.000, 117.890], ["M9", 210.000, 103.890], ["M9", 210.000, 105.890], ["M9", 210.000, 107.890], ["M9", 210.000, 109.890], ["M9", 210.000, 111.890], ["M9", 210.000, 113.890], ["M9", 210.000, 115.890], ["M9", 210.000, 117.890], ["M9", 204.000, 103.890], ["M9", 204.000, 105.890], ["M9", 204.000, 107.890], ["M9", 204.000, 109.890], ["M9", 204.000, 111.890], ["M9", 204.000, 113.890], ["M9", 204.000, 115.890], ["M9", 204.000, 117.890], ["M9", 216.000, 153.890], ["M9", 216.000, 155.890], ["M9", 216.000, 157.890], ["M9", 216.000, 159.890], ["M9", 216.000, 161.890], ["M9", 216.000, 163.890], ["M9", 216.000, 165.890], ["M9", 216.000, 167.890], ["M9", 210.000, 153.890], ["M9", 210.000, 155.890], ["M9", 210.000, 157.890], ["M9", 210.000, 159.890], ["M9", 210.000, 161.890], ["M9", 210.000, 163.890], ["M9", 210.000, 165.890], ["M9", 210.000, 167.890], ["M9", 204.000, 153.890], ["M9", 204.000, 155.890], ["M9", 204.000, 157.890], ["M9", 204.000, 159.890], ["M9", 204.000, 161.890], ["M9", 204.000, 163.890], ["M9", 204.000, 165.890], ["M9", 204.000, 167.890], ["M9", 216.000, 203.890], ["M9", 216.000, 205.890], ["M9", 216.000, 207.890], ["M9", 216.000, 209.890], ["M9", 216.000, 211.890], ["M9", 216.000, 213.890], ["M9", 216.000, 215.890], ["M9", 216.000, 217.890], ["M9", 210.000, 203.890], ["M9", 210.000, 205.890], ["M9", 210.000, 207.890], ["M9", 210.000, 209.890], ["M9", 210.000, 211.890], ["M9", 210.000, 213.890], ["M9", 210.000, 215.890], ["M9", 210.000, 217.890], ["M9", 204.000, 203.890], ["M9", 204.000, 205.890], ["M9", 204.000, 207.890], ["M9", 204.000, 209.890], ["M9", 204.000, 211.890], ["M9", 204.000, 213.890], ["M9", 204.000, 215.890], ["M9", 204.000, 217.890], ["M9", 264.000, 3.890], ["M9", 264.000, 5.890], ["M9", 264.000, 7.890], ["M9", 264.000, 9.890], ["M9", 264.000, 11.890], ["M9", 264.000, 13.890], ["M9", 264.000, 15.890], ["M9", 264.000, 17.890], ["M9", 258.000, 3.890], ["M9", 258.000, 5.890], ["M9", 258.000, 7.890], ["M9", 258.000, 9.890], ["M9", 258.000, 11.890], ["M9", 258.000, 13.890], ["M9", 258.000, 15.890], ["M9", 258.000, 17.890], ["M9", 264.000, 53.890], ["M9", 264.000, 55.890], ["M9", 264.000, 57.890], ["M9", 264.000, 59.890], ["M9", 264.000, 61.890], ["M9", 264.000, 63.890], ["M9", 264.000, 65.890], ["M9", 264.000, 67.890], ["M9", 258.000, 53.890], ["M9", 258.000, 55.890], ["M9", 258.000, 57.890], ["M9", 258.000, 59.890], ["M9", 258.000, 61.890], ["M9", 258.000, 63.890], ["M9", 258.000, 65.890], ["M9", 258.000, 67.890], ["M9", 264.000, 103.890], ["M9", 264.000, 105.890], ["M9", 264.000, 107.890], ["M9", 264.000, 109.890], ["M9", 264.000, 111.890], ["M9", 264.000, 113.890], ["M9", 264.000, 115.890], ["M9", 264.000, 117.890], ["M9", 258.000, 103.890], ["M9", 258.000, 105.890], ["M9", 258.000, 107.890], ["M9", 258.000, 109.890], ["M9", 258.000, 111.890], ["M9", 258.000, 113.890], ["M9", 258.000, 115.890], ["M9", 258.000, 117.890], ["M9", 264.000, 153.890], ["M9", 264.000, 155.890], ["M9", 264.000, 157.890], ["M9", 264.000, 159.890], ["M9", 264.000, 161.890], ["M9", 264.000, 163.890], ["M9", 264.000, 165.890], ["M9", 264.000, 167.890], ["M9", 258.000, 153.890], ["M9", 258.000, 155.890], ["M9", 258.000, 157.890], ["M9", 258.000, 159.890], ["M9", 258.000, 161.890], ["M9", 258.000, 163.890], ["M9", 258.000, 165.890], ["M9", 258.000, 167.890], ["M9", 264.000, 203.890], ["M9", 264.000, 205.890], ["M9", 264.000, 207.890], ["M9", 264.000, 209.890], ["M9", 264.000, 211.890], ["M9", 264.000, 213.890], ["M9", 264.000, 215.890], ["M9", 264.000, 217.890], ["M9", 258.000, 203.890], ["M9", 258.000, 205.890], ["M9", 258.000, 207.890], ["M9", 258.000, 209.890], ["M9", 258.000, 211.890], ["M9", 258.000, 213.890], ["M9", 258.000, 215.890], ["M9", 258.000, 217.890]]
sources.VSS = [["M9", 39.000, 28.890], ["M9", 39.000, 30.890], ["M9", 39.000, 32.890], ["M9", 39.000, 34.890], ["M9", 39.000, 36.890], ["M9", 39.000, 38.890], ["M9", 39.000, 40.890], ["M9", 39.000, 42.890], ["M9", 33.000, 28.890], ["M9", 33.000, 30.890], ["M9", 33.000, 32.890], ["M9", 33.000, 34.890], ["M9", 33.000, 36.890], ["M9", 33.000, 38.890], ["M9", 33.000, 40.890], ["M9", 33.000, 42.890], ["M9", 39.000, 78.890], ["M9", 39.000, 80.890], ["M9", 39.000, 82.890], ["M9", 39.000, 84.890], ["M9", 39.000, 86.890], ["M9", 39.000, 88.890], ["M9", 39.000, 90.890], ["M9", 39.000, 92.890], ["M9", 33.000, 78.890], ["M9", 33.000, 80.890], ["M9", 33.000, 82.890], ["M9", 33.000, 84.890], ["M9", 33.000, 86.890], ["M9", 33.000, 88.890], ["M9", 33.000, 90.890], ["M9", 33.000, 92.890], ["M9", 39.000, 128.890], ["M9", 39.000, 130.890], ["M9", 39.000, 132.890], ["M9", 39.000, 134.890], ["M9", 39.000, 136.890], ["M9", 39.000, 138.890], ["M9", 39.000, 140.890], ["M9", 39.000, 142.890], ["M9", 33.000, 128.890], ["M9", 33.000, 130.890], ["M9", 33.000, 132.890], ["M9", 33.000, 134.890], ["M9", 33.000, 136.890], ["M9", 33.000, 138.890], ["M9", 33.000, 140.890], ["M9", 33.000, 142.890], ["M9", 39.000, 178.890], ["M9", 39.000, 180.890], ["M9", 39.000, 182.890], ["M9", 39.000, 184.890], ["M9", 39.000, 186.890], ["M9", 39.000, 188.890], ["M9", 39.000, 190.890], ["M9", 39.000, 192.890], ["M9", 33.000, 178.890], ["M9", 33.000, 180.890], ["M9", 33.000, 182.890], ["M9", 33.000, 184.890], ["M9", 33.000, 186.890], ["M9", 33.000, 188.890], ["M9", 33.000, 190.890], ["M9", 33.000, 192.890], ["M9", 39.000, 228.890], ["M9", 39.000, 230.890], ["M9", 39.000, 232.890], ["M9", 39.000, 234.890], ["M9", 39.000, 236.890], ["M9", 39.000, 238.890], ["M9", 39.000, 240.890], ["M9", 39.000, 242.890], ["M9", 33.000, 228.890], ["M9", 33.000, 230.890], ["M9", 33.000, 232.890], ["M9", 33.000, 234.890], ["M9", 33.000, 236.890], ["M9", 33.000, 238.890], ["M9", 33.000, 240.890], ["M9", 33.000, 242.890], ["M9", 87.000, 28.890], ["M9", 87.000, 30.890], ["M9", 87.000, 32.890], ["M9", 87.000, 34.890], ["M9", 87.000, 36.890], ["M9", 87.000, 38.890], ["M9", 87.000, 40.890], ["M9", 87.000, 42.890], ["M9", 81.000, 28.890], ["M9", 81.000, 30.890], ["M9", 81.000, 32.890], ["M9", 81.000, 34.890], ["M9", 81.000, 36.890], ["M9", 81.000, 38.890], ["M9", 81.000, 40.890], ["M9", 81.000, 42.890], ["M9", 87.000, 78.890], ["M9", 87.000, 80.890], ["M9", 87.000, 82.890], ["M9", 87.000, 84.890], ["M9", 87.000, 86.890], ["M9", 87.000, 88.890], ["M9", 87.000, 90.890], ["M9", 87.000, 92.890], ["M9", 81.000, 78.890], ["M9", 81.000, 80.890], ["M9", 81.000, 82.890], ["M9", 81.000, 84.890], ["M9", 81.000, 86.890], ["M9", 81.000, 88.890], ["M9", 81.000, 90.890], ["M9", 81.000, 92.890], ["M9", 87.000, 128.890], ["M9", 87.000, 130.890], ["M9", 87.000, 132.890], ["M9", 87.000, 134.890], ["M9", 87.000, 136.890], ["M9", 87.000, 138.890], ["M9", 87.000, 140.890], ["M9", 87.000, 142.890], ["M9", 81.000, 128.890], ["M9", 81.000, 130.890], ["M9", 81.000, 132.890], ["M9", 81.000, 134.890], ["M9", 81.000, 136.890], ["M9", 81.000, 138.890], ["M9", 81.000, 140.890], ["M9", 81.000, 142.890], ["M9", 87.000, 178.890], ["M9", 87.000, 180.890], ["M9", 87.000, 182.890], ["M9", 87.000, 184.890], ["M9", 87.000, 186.890], ["M9", 87.000, 188.890], ["M9", 87.000, 190.890], ["M9", 87.000, 192.890], ["M9", 81.000, 178.890], ["M9", 81.000, 180.890], ["M9", 81.000, 182.890], ["M9", 81.000, 184.890], ["M9", 81.000, 186.890], ["M9", 81.000, 188.890], ["M9", 81.000, 190.890], ["M9", 81.000, 192.890], ["M9", 87.000, 228.890], ["M9", 87.000, 230.890], ["M9", 87.000, 232.890], ["M9", 87.000, 234.890], ["M9", 87.000, 236.890], ["M9", 87.000, 238.890], ["M9", 87.000, 240.890], ["M9", 87.000, 242.890], ["M9", 81.000, 228.890], ["M9", 81.000, 230.890], ["M9", 81.000, 232.890], ["M9", 81.000, 234.890], ["M9", 81.000, 236.890], ["M9", 81.000, 238.890], ["M9", 81.000, 240.890], ["M9", 81.000, 242.890], ["M9", 141.000, 28.890], ["M9", 141.000, 30.890], ["M9", 141.000, 32.890], ["M9", 141.000, 34.890], ["M9", 141.000, 36.890], ["M9", 141.000, 38.890], ["M9", 141.000, 40.890], ["M9", 141.000, 42.890], ["M9", 135.000, 28.890], ["M9", 135.000, 30.890], ["M9", 135.000, 32.890], ["M9", 135.000, 34.890], ["M9", 135.000, 36.890], ["M9", 135.000, 38.890], ["M9", 135.000, 40.890], ["M9", 135.000, 42.890], ["M9", 129.000, 28.890], ["M9", 129.000, 30.890], ["M9", 129.000, 32.890], ["M9", 129.000, 34.890], ["M9", 129.000, 36.890], ["M9", 129.000, 38.890], ["M9", 129.000, 40.890], ["M9", 129.000, 42.890], ["M9", 141.000, 78.890], ["M9", 141.000, 80.890], ["M9", 141.000, 82.890], ["M9", 141.000, 84.890], ["M9", 141.000, 86.890], ["M9", 141.000, 88.890], ["M9", 141.000, 90.890], ["M9", 141.000, 92.890], ["M9", 135.000, 78.890], ["M9", 135.000, 80.890], ["M9", 135.000, 82.890], ["M9", 135.000, 84.890], ["M9", 135.000, 86.890], ["M9", 135.000, 88.890], ["M9", 135.000, 90.890], ["M9", 135.000, 92.890], ["M9", 129.000, 78.890], ["M9", 129.000, 80.890], ["M9", 129.000, 82.890], ["M9", 129.000, 84.890], ["M9", 129.000, 86.890], ["M9", 129.000, 88.890], ["M9", 129.000, 90.890], ["M9", 129.000, 92.890], ["M9", 141.000, 128.890], ["M9", 141.000, 130.890], ["M9", 141.000, 132.890], ["M9", 141.000, 134.890], ["M9", 141.000, 136.890], ["M9", 141.000, 138.890], ["M9", 141.000, 140.890], ["M9", 141.000, 142.890], ["M9", 135.000, 128.890], ["M9", 135.000, 130.890], ["M9", 135.000, 132.890], ["M9", 135.000, 134.890], ["M9", 135.000, 136.890], ["M9", 135.000, 138.890], ["M9", 135.000, 140.890], ["M9", 135.000, 142.890], ["M9", 129.000, 128.890], ["M9", 129.000, 130.890], ["M9", 129.000, 132.890], ["M9", 129.000, 134.890], ["M9", 129.000, 136.890], ["M9", 129.000, 138.890], ["M9", 129.000, 140.890], ["M9", 129.000, 142.890], ["M9", 141.000, 178.890], ["M9", 141.000, 180.890], ["M9", 141.000, 182.890], ["M9", 141.000, 184.890], ["M9", 141.000, 186.890], ["M9", 141.000, 188.890], ["M9", 141.000, 190.890], ["M9", 141.000, 192.890], ["M9", 135.000, 178.890], ["M9", 135.000, 180.890], ["M9", 135.000, 182.890], ["M9", 135.000, 184.890], ["M9", 135.000, 186.890], ["M9", 135.000, 188.890], ["M9", 135.000, 190.890], ["M9", 135.000, 192.890], ["M9", 129.000, 178.890], ["M9", 129.000, 180.890], ["M9", 129.000, 182.890], ["M9", 129.000, 184.890], ["M9", 129.000, 186.890], ["M9", 129.000, 188.890], ["M9", 129.000, 190.890], ["M9", 129.000, 192.890], ["M9", 141.000, 228.890], ["M9", 141.000, 230.890], ["M9", 141.000, 232.890], ["M9", 141.000, 234.890], ["M9", 141.000, 236.890], ["M9", 141.000, 238.890], ["M9", 141.000, 240.890], ["M9", 141.000, 242.890], ["M9", 135.000, 228.890], ["M9", 135.000, 230.890], ["M9", 135.000, 232.890], ["M9", 135.000, 234.890], ["M9", 135.000, 236.890], ["M9", 135.000, 238.890], ["M9", 135.000, 240.890], ["M9", 135.000, 242.890], ["M9", 129.000, 228.890], ["M9", 129.000, 230.890], ["M9", 129.000, 232.890], ["M9", 129.000, 234.890], ["M9", 129.000, 236.890], ["M9", 129.000, 238.890], ["M9", 129.000, 240.890], ["M9", 129.000, 242.890], ["M9", 189.000, 28.890], ["M9", 189.000, 30.890], ["M9", 189.000, 32.890], ["M9", 189.000, 34.890], ["M9", 189.000, 36.890], ["M9", 189.000, 38.890], ["M9", 189.000, 40.890], ["M9", 189.000, 42.890], ["M9", 183.000, 28.890], ["M9", 183.000, 30.890], ["M9", 183.000, 32.890], ["M9", 183.000, 34.890], ["M9", 183.000, 36.890], ["M9", 183.000, 38.890], ["M9", 183.000, 40.890], ["M9", 183.000, 42.890], ["M9", 189.000, 78.890], ["M9", 189.000, 80.890], ["M9", 189.000, 82.890], ["M9", 189.000, 84.890], ["M9", 189.000, 86.890], ["M9", 189.000, 88.890], ["M9", 189.000, 90.890], ["M9", 189.000, 92.890], ["M9", 183.000, 78.890], ["M9", 183.000, 80.890], ["M9", 183.000, 82.890], ["M9", 183.000, 84.890], ["M9", 183.000, 86.890], ["M9", 183.000, 88.890], ["M9", 183.000, 90.890], ["M9", 183.000, 92.890], ["M9", 189.000, 128.890], ["M9", 189.000, 130.890], ["M9", 189.000, 132.890], ["M9", 189.000, 134.890], ["M9", 189.000, 136.890], ["M9", 189.000, 138.890], ["M9", 189.000, 140.890], ["M9", 189.000, 142.890], ["M9", 183.000, 128.890], ["M9", 183.000, 130.890], ["M9", 183.000, 132.890], ["M9", 183.000, 134.890], ["M9", 183.000, 136.890], ["M9", 183.000, 138.890], ["M9", 183.000, 140.890], ["M9", 183.000, 142.890], ["M9", 189.000, 178.890], ["M9", 189.000, 180.890], ["M9", 189.000, 182.890], ["M9", 189.000, 184.890], ["M9", 189.000, 186.890], ["M9", 189.000, 188.890], ["M9", 189.000, 190.890], ["M9", 189.000, 192.890], ["M9", 183.000, 178.890], ["M9", 183.000, 180.890], ["M9", 183.000, 182.890], ["M9", 183.000, 184.890], ["M9", 183.000, 186.890], ["M9", 183.000, 188.890], ["M9", 183.000, 190.890], ["M9", 183.000, 192.890], ["M9", 189.000, 228.890], ["M9", 189.000, 230.890], ["M9", 189.000, 232.890], ["M9", 189.000, 234.890], ["M9", 189.000, 236.890], ["M9", 189.000, 238.890], ["M9", 189.000, 240.890], ["M9", 189.000, 242.890], ["M9", 183.000, 228.890], ["M9", 183.000, 230.890], ["M9", 183.000, 232.890], ["M9", 183.000, 234.890], ["M9", 183.000, 236.890], ["M9", 183.000, 238.890], ["M9", 183.000, 240.890], ["M9", 183.000, 242.890], ["M9", 237.000, 28.890], ["M9", 237.000, 30.890], ["M9", 237.000, 32.890], ["M9", 237.000, 34.890], ["M9", 237.000, 36.890], ["M9", 237.000, 38.890], ["M9", 237.000, 40.890], ["M9", 237.000, 42.890], ["M9", 231.000, 28.890], ["M9", 231.000, 30.890], ["M9", 231.000, 32.890], ["M9", 231.000, 34.890], ["M9", 231.000, 36.890], ["M9", 231.000, 38.890], ["M9", 231.000, 40.890], ["M9", 231.000, 42.890], ["M9", 237.000, 78.890], ["M9", 237.000, 80.890], ["M9", 237.000, 82.890], ["M9", 237.000, 84.890], ["M9", 237.000, 86.890], ["M9", 237.000, 88.890], ["M9", 237.000, 90.890], ["M9", 237.000, 92.890], ["M9", 231.000, 78.890], ["M9", 231.000, 80.890], ["M9", 231.000, 82.890], ["M9", 231.000, 84.890], ["M9", 231.000, 86.890], ["M9", 231.000, 88.890], ["M9", 231.000, 90.890], ["M9", 231.000, 92.890], ["M9", 237.000, 128.890], ["M9", 237.000, 130.890], ["M9", 237.000, 132.890], ["M9", 237.000, 134.890], ["M9", 237.000, 136.890], ["M9", 237.000, 138.890], ["M9", 237.000, 140.890], ["M9", 237.000, 142.890], ["M9", 231.000, 128.890], ["M9", 231.000, 130.890], ["M9", 231.000, 132.890], ["M9", 231.000, 134.890], ["M9", 231.000, 136.890], ["M9", 231.000, 138.890], ["M9", 231.000, 140.890], ["M9", 231.000, 142.890], ["M9", 237.000, 178.890], ["M9", 237.000, 180.890], ["M9", 237.000, 182.890], ["M9", 237.000, 184.890], ["M9", 237.000, 186.890], ["M9", 237.000, 188.890], ["M9", 237.000, 190.890], ["M9", 237.000, 192.890], ["M9", 231.000, 178.890], ["M9", 231.000, 180.890], ["M9", 231.000, 182.890], ["M9", 231.000, 184.890], ["M9", 231.000, 186.890], ["M9", 231.000, 188.890], ["M9", 231.000, 190.890], ["M9", 231.000, 192.890], ["M9", 237.000, 228.890], ["M9", 237.000, 230.890], ["M9", 237.000, 232.890], ["M9", 237.000, 234.890], ["M9", 237.000, 236.890], ["M9", 237.000, 238.890], ["M9", 237.000, 240.890], ["M9", 237.000, 242.890], ["M9", 231.000, 228.890], ["M9", 231.000, 230.890], ["M9", 231.000, 232.890], ["M9", 231.000, 234.890], ["M9", 231.000, 236.890], ["M9", 231.000, 238.890], ["M9", 231.000, 240.890], ["M9", 231.000, 242.890], ["M9", 291.000, 28.890], ["M9", 291.000, 30.890], ["M9", 291.000, 32.890], ["M9", 291.000, 34.890], ["M9", 291.000, 36.890], ["M9", 291.000, 38.890], ["M9", 291.000, 40.890], ["M9", 291.000, 42.890], ["M9", 285.000, 28.890], ["M9", 285.000, 30.890], ["M9", 285.000, 32.890], ["M9", 285.000, 34.890], ["M9", 285.000, 36.890], ["M9", 285.000, 38.890], ["M9", 285.000, 40.890], ["M9", 285.000, 42.890], ["M9", 279.000, 28.890], ["M9", 279.000, 30.890], ["M9", 279.000, 32.890], ["M9", 279.000, 34.890], ["M9", 279.000, 36.890], ["M9", 279.000, 38.890], ["M9", 279.000, 40.890], ["M9", 279.000, 42.890], ["M9", 291.000, 78.890], ["M9", 291.000, 80.890], ["M9", 291.000, 82.890], ["M9", 291.000, 84.890], ["M9", 291.000, 86.890], ["M9", 291.000, 88.890], ["M9", 291.000, 90.890], ["M9", 291.000, 92.890], ["M9", 285.000, 78.890], ["M9", 285.000, 80.890], ["M9", 285.000, 82.890], ["M9", 285.000, 84.890], ["M9", 285.000, 86.890], ["M9", 285.000, 88.890], ["M9", 285.000, 90.890], ["M9", 285.000, 92.890], ["M9", 279.000, 78.890], ["M9", 279.000, 80.890], ["M9", 279.000, 82.890], ["M9", 279.000, 84.890], ["M9", 279.000, 86.890], ["M9", 279.000, 88.890], ["M9", 279.000, 90.890], ["M9", 279.000, 92.890], ["M9", 291.000, 128.890], ["M9", 291.000, 130.890], ["M9", 291.000, 132.890], ["M9", 291.000, 134.890], ["M9", 291.000, 136.890], ["M9", 291.000, 138.890], ["M9", 291.000, 140.890], ["M9", 291.000, 142.890], ["M9", 285.000, 128.890], ["M9", 285.000, 130.890], ["M9", 285.000, 132.890], ["M9", 285.000, 134.890], ["M9", 285.000, 136.890], ["M9", 285.000, 138.890], ["M9", 285.000, 140.890], ["M9", 285.000, 142.890], ["M9", 279.000, 128.890], ["M9", 279.000, 130.890], ["M9", 279.000, 132.890], ["M9", 279.000, 134.890], ["M9", 279.000, 136.890], ["M9", 279.000, 138.890], ["M9", 279.000, 140.890], ["M9", 279.000, 142.890], ["M9", 291.000, 178.890], ["M9", 291.000, 180.890], ["M9", 291.000, 182.890], ["M9", 291.000, 184.890], ["M9", 291.000, 186.890], ["M9", 291.000, 188.890], ["M9", 291.000, 190.890], ["M9", 291.000, 192.890], ["M9", 285.000, 178.890], ["M9", 285.000, 180.890], ["M9", 285.000, 182.890], ["M9", 285.000, 184.890], ["M9", 285.000, 186.890], ["M9", 285.000, 188.890], ["M9", 285.000, 190.890], ["M9", 285.000, 192.890], ["M9", 279.000, 178.890], ["M9", 279.000, 180.890], ["M9", 279.000, 182.890], ["M9", 279.000, 184.890], ["M9", 279.000, 186.890], ["M9", 279.000, 188.890], ["M9", 279.000, 190.890], ["M9", 279.000, 192.890], ["M9", 291.000, 228.890], ["M9", 291.000, 230.890], ["M9", 291.000, 232.890], ["M9", 291.000, 234.890], ["M9", 291.000, 236.890], ["M9", 291.000, 238.890], ["M9", 291.000, 240.890], ["M9", 291.000, 242.890], ["M9", 285.000, 228.890], ["M9", 285.000, 230.890], ["M9", 285.000, 232.890], ["M9", 285.000, 234.890], ["M9", 285.000, 236.890], ["M9", 285.000, 238.890], ["M9", 285.000, 240.890], ["M9", 285.000, 242.890], ["M9", 279.000, 228.890], ["M9", 279.000, 230.890], ["M9", 279.000, 232.890], ["M9", 279.000, 234.890], ["M9", 279.000, 236.890], ["M9", 279.000, 238.890], ["M9", 279.000, 240.890], ["M9", 279.000, 242.890]]
# END BUMP FEEDS
