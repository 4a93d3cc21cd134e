# Alligator-EC top (aec_top): the sixteen history banks, the four tap stores,
# the history packers and bank address logic, and the AXI4-Lite registers,
# around four placed copies of the hardened port partition aec_port.

kind = "block"
kit = "asap7"
cells = 20000                  # twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each partition holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The specification's memory power is added to the kit views' own clock-pin energy,
# so each memory counts at more than the 3 mW and 1 mW that the specification assumes.
[power.macro_mw]
fakeregfile_64x64 = 3.0        # history bank
fakeram7_64x21 = 1.0           # tap store

# functional mode: clk_core at the mid south edge, clk_half divided at the top for AXI4-Lite
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift mode: scan_clk alone
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["sym_p*"]
modes = ["func"]
input_ns = [0.0, 0.45]         # PCS symbols on clk_core

[[timing.port]]
name = ["res_p*"]
modes = ["func"]
input_ns = [0.0, 0.90]         # receive residual on clk_half

[[timing.port]]
name = ["tx_code_p*", "ec_code_p*"]
modes = ["func"]
output_ns = [0.0, 0.50]        # DAC code buses on clk_core

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.80]         # AXI4-Lite on the top's clk_half
output_ns = [0.0, 0.80]

# throughput and latency, from the FIGURE lines of the top-level testbench
[[goal]]
figure = "bench_symbols_per_cycle"    # the lowest of the four ports' sustained rates
min = 4.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_ec_latency_cycles"
max = 9

[[goal]]
figure = "code_latency_difference"
value = "bench_max_tx_latency_cycles - bench_max_ec_latency_cycles"
min = 0
max = 0

[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 16

# outline at RTL freeze: four partitions 12 um apart, the bank row behind them, the north band
[[goal]]
figure = "die_area_um2"
max = 75500
