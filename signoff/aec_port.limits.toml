# Alligator-EC port partition (aec_port), hardened and placed four times in aec_top.
# Targets from the specification. Port budgets of the partition follow the top's
# budget split and stand in the project's own configuration.

kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail; the top holds 2.0

[routing]
top_layer = "M6"               # partitions use M1 to M6
top_supply_layer = "M6"

# functional mode: clk_core from the top, clk_half and clk_quarter divided inside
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

[[timing.clock]]
name = ["clk_quarter"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift mode: scan_clk alone
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline at RTL freeze: 58% utilization of the placed cells, width 1.5 times height
[[goal]]
figure = "die_area_um2"
max = 10600
