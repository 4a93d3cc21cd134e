include = "signoff/aec_port.limits.toml"
design = "designs/aec_port_quarter.json"

# the workload's power at the sign-off's typical corner, or at another with -D power_corner=SS
[vars]
power_corner = "TT"

[power]
corner = "$power_corner"

# the function is release 1.5's, so equiv proves the layout against the patched rtl's synthesis
[files]
synth = "build/aec_port_quarter/synth.v"
def = "build/aec_port_quarter/final.def"
gds = "build/aec_port_quarter/final.gds"

# release 1.4 as routed and signed off; the change reconnects spare cells and routes only the nets that it touches
[frozen]
start = "build/aec_port_idle/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# a change of the metal and via masks alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 5 nets of the change, as the specification derives them: the 3 design nets that gain or lose a pin, the tie net
# that loses the spare's inputs and the new net.
[[goal]]
figure = "nets_rerouted"
max = 5

# release 1.3's leakage and total power targets
[[goal]]
figure = "leakage_power_mw"
max = 0.033917

[[goal]]
figure = "power_mw"
max = 16.027994

[[mode]]
name = "func"
sdc = ["constraints/aec_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_port.shift.sdc"]

# memories of the top, which the top's testbench needs around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# pin budgets from the top's split, against the partition's mean clock arrival
[[timing.port]]
name = ["sym"]
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["res"]
modes = ["func"]
input_ns = [0.0, 1.08]

[[timing.port]]
name = ["hist0_even", "hist0_odd", "hist1_even", "hist1_odd"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["hist0_ctl", "hist1_ctl"]
modes = ["func"]
input_ns = [0.0, 0.23]

[[timing.port]]
name = ["cfg_*", "tap_req", "tap_write", "tap_addr", "tap_wdata"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["tap_ack", "tap_rdata", "port_ready"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["div_start"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["tx_code", "ec_code"]
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.18]
output_ns = [0.0, 3.18]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted and released at any phase and meets only the first stage of the core-domain synchronizer"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from one clock tree to another, so that shift keeps its hold margin"
