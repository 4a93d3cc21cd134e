source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

load_stage stitch
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# dividers, bypass inputs and the lockup latch stay on the clock pin
# The tree builder takes the dividers for sinks and buries them as deep as the flops, which puts the divided clocks a
# whole tree behind clk_core. Everything on the pin but the core branch's delay cell is taken off it while the trees
# are built.
set block [ord::get_db_block]
set clock_pin [[$block findBTerm clk_core] getNet]
set held {}
foreach term [$clock_pin getITerms] {
  if {![string match *.u_core_delay.* [[$term getInst] getName]]} {
    lappend held $term
  }
}
foreach term $held {
  $term disconnect
}

set tree_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 60 -apply_ndr none

foreach term $held {
  $term connect $clock_pin
}

# one buffer at the clock pin, so that the dividers and the latch there are on a tree too
insert_buffer -net clk_core -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clock_root -net_name clock_root

# one latency target for the three branches
# Each branch starts at its clock buffer wrapper, so the earlier ones are delayed there by a chain of buffers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latency_target 340
set pad_cell BUFx4_ASAP7_75t_L
proc pad_branch {clock wrapper} {
  set driver [get_cells -hierarchical *.$wrapper.u_buffer]
  set pads 0
  while {[set late [expr {$::latency_target - [mean_clock_arrival $clock slow]}]] > 8 && $pads < 16} {
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
    insert_buffer -buffer_cell $::pad_cell -net [get_full_name $net] \
      -buffer_name ${wrapper}_pad -net_name ${wrapper}_pad
    estimate_parasitics -placement
    incr pads
  }
  puts "$clock: $pads pad buffers, [format %.1f $late] ps short of the target"
}
foreach {clock wrapper} {clk_core u_core_buffer clk_half u_half_buffer clk_quarter u_quarter_buffer} {
  pad_branch $clock $wrapper
}
detailed_placement
report_insertion

# constraints again, port budgets now against the built tree
read_constraints $::env(SDC)
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_worst_slack -min -digits 3
report_insertion
report_vt_share

save_stage cts
