source flow/common.tcl
source flow/aec_top/setup.tcl
source [file dirname [info script]]/swap.tcl

# the partition's views after its own swap, one a corner
foreach name $::env(CORNERS) {
  read_liberty -corner $name $::env(PORT_DIR)/${partition}_$name.lib
}

# release 1.0 top, routed and signed off, which release 1.1 keeps
set start [read_swap_start]

# cells on paths into and out of the partitions, and from and to the pins, stay as they are
# The top sees paths into the partitions through their views, whose rst_n arc is about 310 ps early, and flat timing of
# release 1.1 left 12.6 ps on paths at the pins, so only flat timing could judge a swap there. The AXI4-Lite paths
# at the pins also set the top's own views, which came 3.4 ps from flat timing in release 1.1 and 7.2 ps once swapped.
set held_cells [pin_path_cells {clk_core scan_clk scan_mode}]
foreach cell [concat \
  [get_fanin -to [get_pins -of_objects [get_cells u_port*] -filter "direction == input"] -only_cells] \
  [get_fanout -from [get_pins -of_objects [get_cells u_port*] -filter "direction == output"] -only_cells]] {
  dict set held_cells [get_full_name $cell] 1
}

# the guard band of the partition's swap, whose reason is given there
set setup_guard 15e-12
set hold_guard 15e-12
swap_flavours {300 200 150 100 70 50 35 25 15} {300 200 150 100 70 50 35 25}

finish_swap $start
