include = "signoff/aec_top.limits.toml"
design = "designs/aec_top.json"

# the partition's timing views, one a corner; an early run may point all three at one view
[vars]
port_views = "build/aec_port"
port_typical = "typical"
port_fast = "fast"

[files]
synth = "build/aec_top/synth.v"
def = "build/aec_top/final.def"
gds = "build/aec_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_top.shift.sdc"]

# the chip's feed points on the M7 straps, two rows of bumps 68.58 um apart and every second strap of a rail,
# 43.2 um apart, with the two rails interleaved
[power]
sources.VDD = [
  ["M7", 7.152, 34.29], ["M7", 50.352, 34.29], ["M7", 93.552, 34.29], ["M7", 136.752, 34.29],
  ["M7", 179.952, 34.29], ["M7", 223.152, 34.29], ["M7", 266.352, 34.29], ["M7", 309.552, 34.29],
  ["M7", 352.752, 34.29], ["M7", 395.952, 34.29], ["M7", 439.152, 34.29], ["M7", 482.352, 34.29],
  ["M7", 525.552, 34.29], ["M7", 7.152, 102.87], ["M7", 50.352, 102.87], ["M7", 93.552, 102.87],
  ["M7", 136.752, 102.87], ["M7", 179.952, 102.87], ["M7", 223.152, 102.87], ["M7", 266.352, 102.87],
  ["M7", 309.552, 102.87], ["M7", 352.752, 102.87], ["M7", 395.952, 102.87], ["M7", 439.152, 102.87],
  ["M7", 482.352, 102.87], ["M7", 525.552, 102.87],
]
sources.VSS = [
  ["M7", 28.080, 34.29], ["M7", 71.280, 34.29], ["M7", 114.480, 34.29], ["M7", 157.680, 34.29],
  ["M7", 200.880, 34.29], ["M7", 244.080, 34.29], ["M7", 287.280, 34.29], ["M7", 330.480, 34.29],
  ["M7", 373.680, 34.29], ["M7", 416.880, 34.29], ["M7", 460.080, 34.29], ["M7", 503.280, 34.29],
  ["M7", 546.480, 34.29], ["M7", 28.080, 102.87], ["M7", 71.280, 102.87], ["M7", 114.480, 102.87],
  ["M7", 157.680, 102.87], ["M7", 200.880, 102.87], ["M7", 244.080, 102.87], ["M7", 287.280, 102.87],
  ["M7", 330.480, 102.87], ["M7", 373.680, 102.87], ["M7", 416.880, 102.87], ["M7", 460.080, 102.87],
  ["M7", 503.280, 102.87], ["M7", 546.480, 102.87],
]

# memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# hardened partition
[[macro]]
name = "aec_port"
lef = "build/aec_port/aec_port.lef"
gds = "build/aec_port/final.gds"
report = "build/signoff_port_full/report.json"
lib = { slow = "$port_views/aec_port_slow.lib", typical = "$port_views/aec_port_$port_typical.lib", fast = "$port_views/aec_port_$port_fast.lib" }

# ports the specification leaves to the implementation
[[timing.port]]
name = ["div_start"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# lockup latches of the top's two scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from one clock tree to another, here around the half divider at the tree root, so that shift keeps its hold margin"

# reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port0", "u_port1", "u_port2", "u_port3"]
modes = ["func"]
reason = "each partition takes rst_n at its pin into its own two-flop synchronizer, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted and released at any phase and meet only the first stages of the top's synchronizers"
