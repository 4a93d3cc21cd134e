source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_partition
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC)
allow_shift_hold
set_routing_layers -signal $signal_layers -clock $clock_layers

route_and_repair
report_worst_slack -min -digits 3
report_clock_balance
route_detailed $build_dir/route.drc.rpt

save_stage route
