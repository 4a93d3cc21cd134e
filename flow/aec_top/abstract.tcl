source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# partition views of this corner
# They come from PORT_DIR, which may hold a partition that an ECO changed after the top was routed.
set view [dict get {SS slow TT typical FF fast} $corner]
read_lef $::env(PORT_DIR)/$partition.lef
read_liberty $::env(PORT_DIR)/${partition}_$view.lib

# routed top, read and never written
set top_dir $::env(TOP_DIR)
read_db $top_dir/final.odb

# the timing model would add the clock port's driver to every arc
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $top_dir/final.spef

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
# The model leaves out the res multicycle, whose -to names partition pins, and warns of it. Its arcs count from the
# clock edge at the pin and do not depend on the cycle, so the chip's constraints give that relation themselves.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
