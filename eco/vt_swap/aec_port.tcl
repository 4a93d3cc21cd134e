source flow/common.tcl
source flow/aec_port/setup.tcl
source [file dirname [info script]]/swap.tcl

# release 1.1 partition, routed and signed off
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

# cells on paths from and to the pins stay as they are
# The top's flat timing of release 1.1 left 12.6 ps on them, less than the budgets' split shows here, so only flat
# timing could judge a swap there. The clock and the scan mode's constant are no data.
set held_cells {}
set inputs [get_ports -filter "direction == input"]
set data_inputs [lmap port $inputs { expr {[get_full_name $port] in {clk_core scan_mode} ? [continue] : $port} }]
foreach cell [concat [get_fanout -from $data_inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  dict set held_cells [get_full_name $cell] 1
}
set held_cells [dict merge $held_cells [static_trees {scan_en scan_mode}]]

# Every path that a swap slows keeps 15 ps in this timer. Release 1.1 signed off 9.1 ps of setup, and this timer read
# the same endpoint 3.7 ps lower and its worst hold 0.1 ps higher than the sign-off did; the top's worst hold read
# 2.5 ps lower. 15 ps keeps the widest of these differences, with a margin, above the figure that must hold.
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
report_insertion
report_vt_share

# no margin given away against the start
foreach {delay start} [list max $start_setup min $start_hold] {
  set slack [sta::worst_slack -$delay]
  puts [format "eco: worst %s slack %.3f, start %.3f" $delay $slack $start]
  if {$slack < $start - 1e-3} {
    error "the swap lost timing ($delay slack $slack, start $start)"
  }
}
