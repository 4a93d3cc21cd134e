source constraints/aec_port.func.sdc

# The ECO reads the slack at every register's input before it changes anything, and an open input has no path, so
# the timer would stop there first. An input delay on the open pin lets the case reach the ECO's own check.
set_input_delay -clock clk_core 500 [get_pins {u_codes.ec_scaled\[3\]$_DFF_P_/D}]
