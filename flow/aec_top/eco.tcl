source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_partition
load_stage route
set ::clock_tree_built 1
read_constraints $::env(SDC)
allow_shift_hold
set_routing_layers -signal $signal_layers -clock $clock_layers

eco_repair report_clock_balance
