# the sign-off procs loaded ahead of the top's constraints average every register of the flat netlist, partitions included
source $::env(SIGNOFF_HOME)/sdc.tcl
source constraints/aec_top.func.sdc
