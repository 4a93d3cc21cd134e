source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_partition
load_stage route
set ::clock_tree_built 1
read_constraints $::env(SDC)
allow_shift_hold
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on extracted wires
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
  report_stage $stage
  report_worst_slack -min -digits 3
  report_clock_balance
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

lassign [extract_and_report eco_before] setup hold
puts "extracted: setup [format %.3f $setup], hold [format %.3f $hold]"

# A latch that borrows time reads a slack of zero, which can print as a rounding error below it.
if {$setup > -0.001 && $hold > -0.001} {
  # The routed database is copied on file, because extraction drops the router's patches from the one in memory.
  foreach suffix {odb def} {
    file copy -force $build_dir/route.$suffix $build_dir/eco.$suffix
    file mtime $build_dir/eco.$suffix [clock seconds]
  }
  puts "eco: no violation, routed database taken over"
} else {
  # repair on extracted wires, then route the touched nets again
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  save_stage eco

  lassign [extract_and_report eco_after] setup hold
  puts "eco: extracted after repair, setup [format %.3f $setup], hold [format %.3f $hold]"
}
