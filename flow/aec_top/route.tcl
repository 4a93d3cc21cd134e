source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_partition
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC)
allow_shift_hold
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, which stops on overflow
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the routes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/route.congestion.rpt

# antennas
# The kit's LEF has no antenna rules, so both calls are expected to find nothing.
repair_antennas -jumper_only
check_antennas -report_file $build_dir/route.antenna.rpt

estimate_parasitics -global_routing
report_stage global_route
report_worst_slack -min -digits 3
report_clock_balance

# detailed route
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage route
