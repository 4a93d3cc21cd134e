source constraints/aec_port.func.sdc

# 100 ps of setup uncertainty at the cancellation-code registers, in place of the clock's 30 ps, which release 1.0
# meets and the clamp's two gate levels before bit 0 do not
set_clock_uncertainty -setup 100 [get_pins u_codes.ec_scaled*/CLK]
