source constraints/aec_port.func.sdc

# 200 ps on every pin, just above the slowest slew of release 1.1 (198 ps at SS), which the slower drivers then cross
set_max_transition 200 [current_design]
