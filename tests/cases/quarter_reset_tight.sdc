source constraints/aec_port.func.sdc

# a bound of 610 ps from edge_phase[3] to u_lms.snapshot[29], which release 1.4 meets with about 9 ps at SS and the
# change, which loads and reroutes edge_phase[3]'s QN net, does not
set_max_delay 610 -from [get_cells {u_clocks.edge_phase[3]$_DFF_P_}] -to [get_pins {u_lms.snapshot[29]$_DFFE_PP_/D}]
