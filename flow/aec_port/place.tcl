source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

load_stage scan
read_constraints $::env(SDC)

# stop before placement on gaps in the constraints or the grid
check_constraints $build_dir/place.setup.rpt
check_macros
check_supplies

global_placement -timing_driven -density $place_density

# slew, capacitance and fanout before legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

# congestion after placement, per layer
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file $build_dir/place.congestion.rpt

save_stage place
write_verilog $build_dir/place.v
