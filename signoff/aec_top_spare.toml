include = "signoff/aec_top.limits.toml"
design = "designs/aec_top_eco.json"

# the partition's timing views, one a corner; an early run may point all three at one view
[vars]
port_views = "build/aec_port_spare"
port_typical = "typical"
port_fast = "fast"
# the workload's power at the sign-off's typical corner, or at another with -D power_corner=SS
power_corner = "TT"

[power]
corner = "$power_corner"

[files]
synth = "build/aec_top/synth.v"
def = "build/aec_top_spare/final.def"
gds = "build/aec_top_spare/final.gds"

# release 1.2 as routed and signed off; spare and tie cells go into free sites and only their tie nets are routed, on
# M1 to M3
[frozen]
start = "build/aec_top_vt/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new, unconnected at their outputs and off the clock tree and scan chains"

# exactly the 224 spares and their tie cells
[[goal]]
figure = "cells_added"
min = 256
max = 256

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The figure nets_rerouted counts every net whose wiring differs from the start's, and so also each new tie net, which
# had no wiring there. Each tie cell drives one tie net, and the tie cells are the cells added beyond the 224
# spares, so what is left counts the nets of the start that were rerouted.
[[goal]]
figure = "start_nets_rerouted"
value = "nets_rerouted - (cells_added - 224)"
max = 0

# release 1.2's leakage, 2.6115 mW to four places, with the top spares' own 0.3 uW, and no more total power than
# release 1.1's 223.72 mW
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
lef = "build/aec_port_spare/aec_port.lef"
gds = "build/aec_port_spare/final.gds"
report = "build/signoff_port_spare/report.json"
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
