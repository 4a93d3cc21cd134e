source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_lef $build_dir/../$partition/$partition.lef
read_liberty $build_dir/../$partition/${partition}_slow.lib
load_stage place
read_constraints $::env(SDC)

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# scan flops by clock tree
# The half divider is held at the tree root in the clock tree stage, so it counts as a tree of its own.
set root_net [output_net [find_inst u_clk_entry.u_entry_mux.u_select]]
set half_net [output_net [find_inst u_top_clocks.u_half_buffer.u_buffer]]
set divider [find_inst {u_top_clocks.half_divider$_DFF_P_}]
set core_flops {}
set half_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || $inst eq $divider} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $root_net} {
    lappend core_flops $inst
  } elseif {$net eq $half_net} {
    lappend half_flops $inst
  } else {
    error "[$inst getName] is on clock net [$net getName]"
  }
}
puts "scan flops: [llength $core_flops] on clk_core, [llength $half_flops] on clk_half, 1 divider"

proc tree_of {inst} {
  if {$inst eq $::divider} {
    return root
  }
  if {[[$inst findITerm CLK] getNet] eq $::half_net} {
    return half
  }
  return core
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# out along the lower half of the flops and back along the upper half, starting at the given side
proc loop {insts from} {
  set points [lmap inst $insts { list $inst {*}[center $inst] }]
  set points [lsort -integer -index 2 $points]
  set half [expr {([llength $points] + 1) / 2}]
  set outward [expr {$from eq "west" ? "-increasing" : "-decreasing"}]
  set back [expr {$from eq "west" ? "-decreasing" : "-increasing"}]
  set order {}
  foreach point [lsort -integer $outward -index 1 [lrange $points 0 [expr {$half - 1}]]] {
    lappend order [lindex $point 0]
  }
  foreach point [lsort -integer $back -index 1 [lrange $points $half end]] {
    lappend order [lindex $point 0]
  }
  return $order
}

# two chains of equal length, both starting and ending near the scan pins at the middle of the north edge
# The west chain takes the westmost clk_core flops. The east chain takes the rest, then the divider and the clk_half
# flops, so that it changes tree only twice.
set total [expr {[llength $core_flops] + 1 + [llength $half_flops]}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[center $inst] }]]
set west_count [expr {$total / 2}]
set west [lmap point [lrange $by_x 0 [expr {$west_count - 1}]] { lindex $point 0 }]
set east [lmap point [lrange $by_x $west_count end] { lindex $point 0 }]
set chains [list \
  [loop $west east] \
  [concat [loop $east west] [list $divider] [loop $half_flops east]]]

# each synchronizer's second stage follows its first, so that no chain leaves or ends on a first stage
foreach sync {u_history_sync u_register_sync} {
  set first [find_inst "u_top_clocks.$sync.first_stage\$_DFF_P_"]
  set second [find_inst "u_top_clocks.$sync.second_stage\$_DFF_P_"]
  set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second }]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $first]
    if {$at >= 0} {
      set chain [linsert $chain [expr {$at + 1}] $second]
    }
    set chain
  }]
}

# stitch, with a lockup latch where the tree changes
# The latch takes the launching tree, or the root where the divider sits on either side, since a latch on the late
# register tree would leave the divider's scan input only half a core period.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0
foreach chain $chains bit {16 17} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  set source [$port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$bit\]"]
    $port connect $source
  }
  set previous {}
  foreach inst $chain {
    if {$previous ne {} && [tree_of $inst] ne [tree_of $previous]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      set latch_output [odb::dbNet_create $block scan_lockup_output_$latches]
      set latch_clock [[$previous findITerm CLK] getNet]
      if {[tree_of $inst] eq "root" || [tree_of $previous] eq "root"} {
        set latch_clock $root_net
      }
      [$latch findITerm CLK] connect $latch_clock
      [$latch findITerm D] connect $source
      [$latch findITerm Q] connect $latch_output
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set source $latch_output
      incr latches
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # the output buffer takes the chain in place of the tie cell
  set output_buffer [[[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstOutput] getInst]
  set input [$output_buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $bit: [llength $chain] flops from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
connect_supplies
puts "lockup latches: $latches"

foreach inst [concat $core_flops $half_flops [list $divider]] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is not stitched"
  }
}

# port buffers
# buffer_ports leaves out the inputs held by case analysis, so scan_mode and scan_en get theirs by hand. Later repairs
# would take out a port buffer that does not pay for itself in timing, so they are told to keep them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
foreach name {scan_mode scan_en} {
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_input -net_name ${name}_buffered
}

# scan enable tree
# Repair in placement has already built a buffer tree under the enable, so it is only checked here.
set enable_nets {}
foreach inst [concat $core_flops $half_flops [list $divider]] {
  dict incr enable_nets [[[$inst findITerm SE] getNet] getName]
}
set widest [tcl::mathfunc::max {*}[dict values $enable_nets]]
puts "scan enable: [dict size $enable_nets] leaf nets, at most $widest flops each"
if {$widest > $enable_fanout} {
  error "scan enable drives $widest flops from one net"
}

# new cells into the placement
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density
detailed_placement
check_placement -verbose

# every input but the clocks behind a buffer
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in {clk_core scan_clk}} continue
  foreach load [$net getITerms] {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      error "input [$term getName] drives [[$load getInst] getName] without a buffer"
    }
  }
}

estimate_parasitics -placement
check_constraints $build_dir/stitch.setup.rpt
report_stage stitch

save_stage stitch
write_verilog $build_dir/stitch.v
