source constraints/aec_port.func.sdc

# 310 ps of setup uncertainty at the four changed stage-5 registers, in place of the clock's 30 ps, which release 1.3
# meets and the change's two gate levels do not
foreach bit {9 19 29 39} {
  set_clock_uncertainty -setup 310 [get_pins u_codes.tx_scaled?$bit?*/CLK]
}
