source constraints/aec_port.func.sdc

# 300 ps ahead of the clock pin puts every flop past 590 ps
set_clock_latency -source 300 [get_clocks clk_core]
