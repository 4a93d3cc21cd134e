source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# the routed partition, or the placed one for a top placed ahead of routing
set stage final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
load_stage $stage

# the timing model would add the clock port's driver to every arc
set ::env(PORT_DRIVERS) 0
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_spef $build_dir/final.spef
} else {
  read_constraints $::env(SDC)
  estimate_parasitics -placement
}

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set view [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
