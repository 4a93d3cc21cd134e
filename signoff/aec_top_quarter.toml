include = "signoff/aec_top.limits.toml"
design = "designs/aec_top_quarter.json"

# the partition's timing views, one a corner; an early run may point all three at one view
[vars]
port_views = "build/aec_port_quarter"
port_typical = "typical"
port_fast = "fast"
# the workload's power at the sign-off's typical corner, or at another with -D power_corner=SS
power_corner = "TT"

[power]
corner = "$power_corner"

[files]
synth = "build/aec_top/synth.v"
def = "build/aec_top_spare/final.def"
gds = "build/aec_top_quarter/final.gds"

# The layout file is release 1.3's own, so every physical kind, each routing and via layer among them, stays by
# construction. The check refuses a start equal to the final layout, so it compares the logical kinds with the release
# 1.3 netlist.
[frozen]
start = "build/aec_top_spare/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# nothing added, removed or resized in the top's own netlist
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.3's leakage and total power targets
[[goal]]
figure = "leakage_power_mw"
max = 2.6119

[[goal]]
figure = "power_mw"
max = 223.71949

[[mode]]
name = "func"
sdc = ["constraints/aec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_top.shift.sdc"]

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
lef = "build/aec_port_quarter/aec_port.lef"
gds = "build/aec_port_quarter/final.gds"
report = "build/signoff_port_quarter/report.json"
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
