source constraints/aec_port.func.sdc

# 400 ps of setup uncertainty leaves no core path any slack
set_clock_uncertainty -setup 400 [get_clocks clk_core]
