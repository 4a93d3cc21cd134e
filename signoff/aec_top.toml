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

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted and released at any phase and meet only the first stages of their synchronizers, in the top and in each partition"

# shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode holds every synchronizer output inactive, so the resets reach no register but the first stages"
