source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_partition
load_stage stitch
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}

# insert_buffer numbers the names it is given, so the new instance is looked up from what it returns
proc add_buffer {args} {
  set inst [insert_buffer {*}$args]
  $::block findInst [get_full_name $inst]
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# entry buffer beside the entry mux
set entry_mux [$block findInst u_clk_entry.u_entry_mux.u_select]
set root [[output_term $entry_mux] getNet]
set box [$entry_mux getBBox]
set entry [add_buffer -net [$root getName] -buffer_cell $trunk_buffer -buffer_name clock_entry -net_name clock_entry \
  -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
set root [[output_term $entry] getNet]

# sinks of the root net
# The top's flops and the memories' clock pins get a register tree of their own. The half divider, the bypass mux and
# the lockup latches beside the divider stay on the root.
set partition_pins {}
set register_pins {}
foreach term [$root getITerms] {
  if {[$term isOutputSignal]} continue
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $partition} {
    lappend partition_pins [term_name $term]
  } elseif {[$master isBlock] || ([string match SDF* [$master getName]] && ![string match *half_divider* [$inst getName]])} {
    lappend register_pins [term_name $term]
  }
}
puts "root sinks: [llength $partition_pins] partition pins, [llength $register_pins] register and memory pins"

# partition trunk, an H-tree in the channel
# One buffer over the gap between u_port1 and u_port2 drives a branch buffer midway between each pair of partition
# clock pins.
set channel_y [expr {[[[$block findInst u_port1] getBBox] yMax] / double($dbu) + $channel / 2}]
set entry_x [expr {[$box xMin] / double($dbu)}]
set branches {}
foreach pair {{0 1} {2 3}} {
  set pins {}
  set xs {}
  foreach index $pair {
    lappend pins u_port$index/clk_core
    lassign [[[$block findInst u_port$index] findITerm clk_core] getAvgXY] found x y
    lappend xs $x
  }
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0 / $dbu}]
  set branch [add_buffer -load_pins [get_pins $pins] -buffer_cell $trunk_buffer -buffer_name partition_branch \
    -net_name partition_clock -location [list $x $channel_y]]
  lappend branches [$branch getName]/A
}
set partition_trunk [add_buffer -load_pins [get_pins $branches] -buffer_cell $trunk_buffer \
  -buffer_name partition_trunk -net_name partition_trunk -location [list $entry_x $channel_y]]

# register tree
set register_root [add_buffer -load_pins [get_pins $register_pins] -buffer_cell $trunk_buffer \
  -buffer_name register_root -net_name register_clock -location [list [expr {$entry_x + 2.16}] $channel_y]]
set register_net [[output_term $register_root] getNet]

# the divider, the bypass mux and the lockup latches get a buffer of their own in the channel, which keeps their edges
# sharp at the end of the long wire to the north band
set root_loads {}
foreach term [$root getITerms] {
  if {[$term isInputSignal] && [$term getInst] ni [list $partition_trunk $register_root]} {
    lappend root_loads [term_name $term]
  }
}
add_buffer -load_pins [get_pins $root_loads] -buffer_cell $trunk_buffer -buffer_name divider_root \
  -net_name divider_root -location [list [expr {$entry_x - 2.16}] $channel_y]
set half_net [[output_term [$block findInst u_top_clocks.u_half_buffer.u_buffer]] getNet]
detailed_placement

clock_tree_synthesis -clk_nets [list [$register_net getName] [$half_net getName]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers -max_skew $tree_skew -apply_ndr none

# trees judged on global routes, since the placement estimate puts the long trunk wires far off
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_balance

# register trees padded to the partitions' flop arrival
# Each pad is one buffer after the tree's root, repeated until the mean arrival of the top's flops at the slow corner
# comes within 8 ps of the target.
proc pad_tree {clock driver} {
  set driver [$driver getName]
  set pins [lmap index {0 1 2 3} { pin_arrival u_port$index/clk_core slow }]
  set target [expr {[tcl::mathop::+ {*}$pins] / 4.0 + [partition_insertion slow] - $::balance_offset}]
  set pads 0
  while {[set late [expr {$target - [mean_clock_arrival $clock slow]}]] > 8 && $pads < 40} {
    set net [[output_term [$::block findInst $driver]] getNet]
    insert_buffer -net [$net getName] -buffer_cell $::pad_buffer -buffer_name ${clock}_pad -net_name ${clock}_pad
    estimate_parasitics -global_routing
    incr pads
  }
  puts "$clock: $pads pad buffers, [format %.1f $late] ps short of [format %.1f $target]"
}
pad_tree clk_core $register_root
pad_tree clk_half [$block findInst u_top_clocks.u_half_buffer.u_buffer]
detailed_placement
report_clock_balance

# constraints again, port budgets now against the built tree
read_constraints $::env(SDC)
allow_shift_hold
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
report_clock_balance
report_vt_share

save_stage cts
