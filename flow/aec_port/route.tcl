source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

route_and_repair
route_detailed $build_dir/route.drc.rpt

save_stage route
