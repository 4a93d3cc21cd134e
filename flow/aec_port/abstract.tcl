source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

load_stage place
# the timing model would add the clock port's driver to every arc
set ::env(PORT_DRIVERS) 0
read_constraints $::env(SDC)
estimate_parasitics -placement

# one corner a session, from the placed partition
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_slow $build_dir/${design}_slow.lib
