source flow/common.tcl
source flow/aec_top/setup.tcl
source [file dirname [info script]]/swap.tcl

# the partition's views after its own swap, one a corner
foreach name $::env(CORNERS) {
  read_liberty -corner $name $::env(PORT_DIR)/${partition}_$name.lib
}

# release 1.0 top, routed and signed off, which release 1.1 keeps
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
foreach lef $cell_lefs {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(START_SPEF)
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_flavours before
report_power -corner slow

# cells on paths into and out of the partitions, and from and to the pins, stay as they are
# The top sees paths into the partitions through their views, whose rst_n arc is about 310 ps early, and flat timing of
# release 1.1 left 12.6 ps on paths at the pins, so only flat timing could judge a swap there. The AXI4-Lite paths
# at the pins also set the top's own views, which came 3.4 ps from flat timing in release 1.1 and 7.2 ps once swapped.
set data_inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_full_name $port] in {clk_core scan_clk scan_mode} ? [continue] : $port}
}]
set held_cells {}
foreach cell [concat \
  [get_fanin -to [get_pins -of_objects [get_cells u_port*] -filter "direction == input"] -only_cells] \
  [get_fanout -from [get_pins -of_objects [get_cells u_port*] -filter "direction == output"] -only_cells] \
  [get_fanout -from $data_inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  dict set held_cells [get_full_name $cell] 1
}
set held_cells [dict merge $held_cells [static_trees {scan_en scan_mode}]]

# the guard band of the partition's swap, whose reason is given there
set setup_guard 15e-12
set hold_guard 15e-12
swap_flavours {300 200 150 100 70 50 35 25 15} {300 200 150 100 70 50 35 25}
report_flavours after
report_power -corner slow

connect_supplies
check_placement -verbose
save_stage final
write_verilog $build_dir/final.v

# parasitics and figures
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
report_worst_slack -min -digits 3
report_vt_share

# no margin given away against the start
foreach {delay start} [list max $start_setup min $start_hold] {
  set slack [sta::worst_slack -$delay]
  puts [format "eco: worst %s slack %.3f, start %.3f" $delay $slack $start]
  if {$slack < $start - 1e-3} {
    error "the swap lost timing ($delay slack $slack, start $start)"
  }
}
