source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

load_stage place
# the timing model would add the clock port's driver to every arc
set ::env(PORT_DRIVERS) 0
read_constraints $::env(SDC)
estimate_parasitics -placement

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set view [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
