include = "signoff/jc_top.limits.toml"
design = "designs/jc_top.json"

[files]
synth = "build/flow/jc_top/results/asap7/jc_top/base/1_2_yosys.v"
odb = "build/flow/jc_top/results/asap7/jc_top/eco/6_final.odb"
gds = "build/flow/jc_top/results/asap7/jc_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jc_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "jc_subcarrier"
lef = "build/flow/jc_subcarrier/views/jc_subcarrier.lef"
gds = "build/flow/jc_subcarrier/results/asap7/jc_subcarrier/eco/6_final.gds"
lib = { slow = "build/flow/jc_subcarrier/views/jc_subcarrier_slow.lib", fast = "build/flow/jc_subcarrier/views/jc_subcarrier_fast.lib", typical = "build/flow/jc_subcarrier/views/jc_subcarrier_typ.lib" }

# scan shift runs at 100 MHz, so the functional ports get the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# lockup latches where a scan chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments on different clock trees"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.sack", "u_ring_node.status_wanted", "u_ring_node.u_node_rst_sync.q", "u_config.sreq", "u_config.reload_req", "u_config.ack"]
reason = "request and acknowledge flags of the four-phase configuration and status handshakes, and the ring node's reset, which holds the core's status request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*"]
to = ["u_config.*"]
reason = "held configuration, loaded in the core domain only on a new synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.sdata"]
to = ["u_ring_node.status_copy"]
reason = "held status word, loaded only while the status channel is idle and never by a reset, and copied in the ring domain only on a new synchronized status request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset, released through a synchronizer in each core, clk_d4 and lane domain"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["func"]
reason = "ring reset, asserted asynchronously into the ring domain's synchronizer only and released through it; every ring node register takes its output through one more two-stage register, so the reset acts on the node at one ring edge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs hold still in functional mode and only shift with scan_en in shift mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched with lockup latches by the flow"

# The chip feeds the M7 straps from its bumps, modelled as 16 um pads on a 25 um checkerboard, so
# that each supply's pads are 50 um apart along rows and columns. Every strap of that supply under
# a pad gets a feed point at the pad's centre, one pad to a line.
[power]
sources.VDD = [
  ["M7", 3.752, 15.3], ["M7", 6.452, 15.3], ["M7", 9.152, 15.3], ["M7", 11.852, 15.3],
  ["M7", 3.752, 65.3], ["M7", 6.452, 65.3], ["M7", 9.152, 65.3], ["M7", 11.852, 65.3],
  ["M7", 3.752, 115.3], ["M7", 6.452, 115.3], ["M7", 9.152, 115.3], ["M7", 11.852, 115.3],
  ["M7", 25.352, 40.3], ["M7", 28.052, 40.3], ["M7", 30.752, 40.3], ["M7", 33.452, 40.3], ["M7", 36.152, 40.3],
  ["M7", 25.352, 90.3], ["M7", 28.052, 90.3], ["M7", 30.752, 90.3], ["M7", 33.452, 90.3], ["M7", 36.152, 90.3],
  ["M7", 49.652, 15.3], ["M7", 52.352, 15.3], ["M7", 55.052, 15.3], ["M7", 57.752, 15.3], ["M7", 60.452, 15.3], ["M7", 63.152, 15.3],
  ["M7", 49.652, 65.3], ["M7", 52.352, 65.3], ["M7", 55.052, 65.3], ["M7", 57.752, 65.3], ["M7", 60.452, 65.3], ["M7", 63.152, 65.3],
  ["M7", 49.652, 115.3], ["M7", 52.352, 115.3], ["M7", 55.052, 115.3], ["M7", 57.752, 115.3], ["M7", 60.452, 115.3], ["M7", 63.152, 115.3],
  ["M7", 73.952, 40.3], ["M7", 76.652, 40.3], ["M7", 79.352, 40.3], ["M7", 82.052, 40.3], ["M7", 84.752, 40.3], ["M7", 87.452, 40.3],
  ["M7", 73.952, 90.3], ["M7", 76.652, 90.3], ["M7", 79.352, 90.3], ["M7", 82.052, 90.3], ["M7", 84.752, 90.3], ["M7", 87.452, 90.3],
  ["M7", 98.252, 15.3], ["M7", 100.952, 15.3], ["M7", 103.652, 15.3], ["M7", 106.352, 15.3], ["M7", 109.052, 15.3], ["M7", 111.752, 15.3],
  ["M7", 98.252, 65.3], ["M7", 100.952, 65.3], ["M7", 103.652, 65.3], ["M7", 106.352, 65.3], ["M7", 109.052, 65.3], ["M7", 111.752, 65.3],
  ["M7", 98.252, 115.3], ["M7", 100.952, 115.3], ["M7", 103.652, 115.3], ["M7", 106.352, 115.3], ["M7", 109.052, 115.3], ["M7", 111.752, 115.3],
  ["M7", 125.252, 40.3], ["M7", 127.952, 40.3], ["M7", 130.652, 40.3], ["M7", 133.352, 40.3], ["M7", 136.052, 40.3],
  ["M7", 125.252, 90.3], ["M7", 127.952, 90.3], ["M7", 130.652, 90.3], ["M7", 133.352, 90.3], ["M7", 136.052, 90.3],
  ["M7", 149.552, 15.3], ["M7", 152.252, 15.3], ["M7", 154.952, 15.3], ["M7", 157.652, 15.3], ["M7", 160.352, 15.3], ["M7", 163.052, 15.3],
  ["M7", 149.552, 65.3], ["M7", 152.252, 65.3], ["M7", 154.952, 65.3], ["M7", 157.652, 65.3], ["M7", 160.352, 65.3], ["M7", 163.052, 65.3],
  ["M7", 149.552, 115.3], ["M7", 152.252, 115.3], ["M7", 154.952, 115.3], ["M7", 157.652, 115.3], ["M7", 160.352, 115.3], ["M7", 163.052, 115.3],
  ["M7", 173.852, 40.3], ["M7", 176.552, 40.3], ["M7", 179.252, 40.3], ["M7", 181.952, 40.3], ["M7", 184.652, 40.3], ["M7", 187.352, 40.3],
  ["M7", 173.852, 90.3], ["M7", 176.552, 90.3], ["M7", 179.252, 90.3], ["M7", 181.952, 90.3], ["M7", 184.652, 90.3], ["M7", 187.352, 90.3],
  ["M7", 198.152, 15.3], ["M7", 200.852, 15.3], ["M7", 203.552, 15.3], ["M7", 206.252, 15.3], ["M7", 208.952, 15.3], ["M7", 211.652, 15.3],
  ["M7", 198.152, 65.3], ["M7", 200.852, 65.3], ["M7", 203.552, 65.3], ["M7", 206.252, 65.3], ["M7", 208.952, 65.3], ["M7", 211.652, 65.3],
  ["M7", 198.152, 115.3], ["M7", 200.852, 115.3], ["M7", 203.552, 115.3], ["M7", 206.252, 115.3], ["M7", 208.952, 115.3], ["M7", 211.652, 115.3],
  ["M7", 225.152, 40.3], ["M7", 227.852, 40.3], ["M7", 230.552, 40.3], ["M7", 233.252, 40.3], ["M7", 235.952, 40.3], ["M7", 238.652, 40.3],
  ["M7", 225.152, 90.3], ["M7", 227.852, 90.3], ["M7", 230.552, 90.3], ["M7", 233.252, 90.3], ["M7", 235.952, 90.3], ["M7", 238.652, 90.3],
  ["M7", 249.452, 15.3], ["M7", 252.152, 15.3], ["M7", 254.852, 15.3], ["M7", 257.552, 15.3], ["M7", 260.252, 15.3],
  ["M7", 249.452, 65.3], ["M7", 252.152, 65.3], ["M7", 254.852, 65.3], ["M7", 257.552, 65.3], ["M7", 260.252, 65.3],
  ["M7", 249.452, 115.3], ["M7", 252.152, 115.3], ["M7", 254.852, 115.3], ["M7", 257.552, 115.3], ["M7", 260.252, 115.3],
]
sources.VSS = [
  ["M7", 3.080, 40.3], ["M7", 5.780, 40.3], ["M7", 8.480, 40.3], ["M7", 11.180, 40.3],
  ["M7", 3.080, 90.3], ["M7", 5.780, 90.3], ["M7", 8.480, 90.3], ["M7", 11.180, 90.3],
  ["M7", 24.680, 15.3], ["M7", 27.380, 15.3], ["M7", 30.080, 15.3], ["M7", 32.780, 15.3], ["M7", 35.480, 15.3], ["M7", 38.180, 15.3],
  ["M7", 24.680, 65.3], ["M7", 27.380, 65.3], ["M7", 30.080, 65.3], ["M7", 32.780, 65.3], ["M7", 35.480, 65.3], ["M7", 38.180, 65.3],
  ["M7", 24.680, 115.3], ["M7", 27.380, 115.3], ["M7", 30.080, 115.3], ["M7", 32.780, 115.3], ["M7", 35.480, 115.3], ["M7", 38.180, 115.3],
  ["M7", 48.980, 40.3], ["M7", 51.680, 40.3], ["M7", 54.380, 40.3], ["M7", 57.080, 40.3], ["M7", 59.780, 40.3], ["M7", 62.480, 40.3],
  ["M7", 48.980, 90.3], ["M7", 51.680, 90.3], ["M7", 54.380, 90.3], ["M7", 57.080, 90.3], ["M7", 59.780, 90.3], ["M7", 62.480, 90.3],
  ["M7", 73.280, 15.3], ["M7", 75.980, 15.3], ["M7", 78.680, 15.3], ["M7", 81.380, 15.3], ["M7", 84.080, 15.3], ["M7", 86.780, 15.3],
  ["M7", 73.280, 65.3], ["M7", 75.980, 65.3], ["M7", 78.680, 65.3], ["M7", 81.380, 65.3], ["M7", 84.080, 65.3], ["M7", 86.780, 65.3],
  ["M7", 73.280, 115.3], ["M7", 75.980, 115.3], ["M7", 78.680, 115.3], ["M7", 81.380, 115.3], ["M7", 84.080, 115.3], ["M7", 86.780, 115.3],
  ["M7", 100.280, 40.3], ["M7", 102.980, 40.3], ["M7", 105.680, 40.3], ["M7", 108.380, 40.3], ["M7", 111.080, 40.3],
  ["M7", 100.280, 90.3], ["M7", 102.980, 90.3], ["M7", 105.680, 90.3], ["M7", 108.380, 90.3], ["M7", 111.080, 90.3],
  ["M7", 124.580, 15.3], ["M7", 127.280, 15.3], ["M7", 129.980, 15.3], ["M7", 132.680, 15.3], ["M7", 135.380, 15.3], ["M7", 138.080, 15.3],
  ["M7", 124.580, 65.3], ["M7", 127.280, 65.3], ["M7", 129.980, 65.3], ["M7", 132.680, 65.3], ["M7", 135.380, 65.3], ["M7", 138.080, 65.3],
  ["M7", 124.580, 115.3], ["M7", 127.280, 115.3], ["M7", 129.980, 115.3], ["M7", 132.680, 115.3], ["M7", 135.380, 115.3], ["M7", 138.080, 115.3],
  ["M7", 148.880, 40.3], ["M7", 151.580, 40.3], ["M7", 154.280, 40.3], ["M7", 156.980, 40.3], ["M7", 159.680, 40.3], ["M7", 162.380, 40.3],
  ["M7", 148.880, 90.3], ["M7", 151.580, 90.3], ["M7", 154.280, 90.3], ["M7", 156.980, 90.3], ["M7", 159.680, 90.3], ["M7", 162.380, 90.3],
  ["M7", 173.180, 15.3], ["M7", 175.880, 15.3], ["M7", 178.580, 15.3], ["M7", 181.280, 15.3], ["M7", 183.980, 15.3], ["M7", 186.680, 15.3],
  ["M7", 173.180, 65.3], ["M7", 175.880, 65.3], ["M7", 178.580, 65.3], ["M7", 181.280, 65.3], ["M7", 183.980, 65.3], ["M7", 186.680, 65.3],
  ["M7", 173.180, 115.3], ["M7", 175.880, 115.3], ["M7", 178.580, 115.3], ["M7", 181.280, 115.3], ["M7", 183.980, 115.3], ["M7", 186.680, 115.3],
  ["M7", 200.180, 40.3], ["M7", 202.880, 40.3], ["M7", 205.580, 40.3], ["M7", 208.280, 40.3], ["M7", 210.980, 40.3], ["M7", 213.680, 40.3],
  ["M7", 200.180, 90.3], ["M7", 202.880, 90.3], ["M7", 205.580, 90.3], ["M7", 208.280, 90.3], ["M7", 210.980, 90.3], ["M7", 213.680, 90.3],
  ["M7", 224.480, 15.3], ["M7", 227.180, 15.3], ["M7", 229.880, 15.3], ["M7", 232.580, 15.3], ["M7", 235.280, 15.3], ["M7", 237.980, 15.3],
  ["M7", 224.480, 65.3], ["M7", 227.180, 65.3], ["M7", 229.880, 65.3], ["M7", 232.580, 65.3], ["M7", 235.280, 65.3], ["M7", 237.980, 65.3],
  ["M7", 224.480, 115.3], ["M7", 227.180, 115.3], ["M7", 229.880, 115.3], ["M7", 232.580, 115.3], ["M7", 235.280, 115.3], ["M7", 237.980, 115.3],
  ["M7", 248.780, 40.3], ["M7", 251.480, 40.3], ["M7", 254.180, 40.3], ["M7", 256.880, 40.3], ["M7", 259.580, 40.3],
  ["M7", 248.780, 90.3], ["M7", 251.480, 90.3], ["M7", 254.180, 90.3], ["M7", 256.880, 90.3], ["M7", 259.580, 90.3],
]
