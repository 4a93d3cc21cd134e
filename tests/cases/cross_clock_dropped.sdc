source constraints/aec_port.func.sdc

# a multicycle that ends at input ports, where no path can end
set_multicycle_path 2 -setup -end -from [get_ports res*] -to [get_ports sym*]
