source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

load_stage place
read_constraints $::env(SDC)

set block [ord::get_db_block]

# scan flops by clock tree
# A tree is the net at the flop's clock pin before the tree builder runs, so the dividers at the clock pin, each gate
# and each divided clock count apart. Chains visit clk_core, clk_half and clk_quarter first and the gated branches last.
set clock_rank {clk_core 0 clk_half 1 clk_quarter 2}
set trees {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  set clock [get_full_name $clocks]
  set driver [$net getFirstOutput]
  set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  set at_pin [expr {[$net getBTerms] ne {}}]
  set key [list [expr {3 * $gated + [dict get $clock_rank $clock]}] $at_pin [$net getName]]
  dict lappend trees $key $inst
}

# serpentine through each tree, every other tree from the south
proc serpentine {insts from_north} {
  set points {}
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $inst $x $y]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  set stripes [expr {max(1, round(sqrt([llength $insts] * $height / (3.0 * $width))))}]
  set pitch [expr {double($height) / $stripes + 1}]
  set rows {}
  foreach point $points {
    lassign $point inst x y
    set stripe [expr {int(($from_north ? $y1 - $y : $y - $y0) / $pitch)}]
    dict lappend rows $stripe $point
  }
  set order {}
  foreach stripe [lsort -integer [dict keys $rows]] {
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -real $direction -index 1 [dict get $rows $stripe]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

set order {}
set from_north 1
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 [dict keys $trees]]]] {
  puts "scan tree [lindex $key 2]: [llength [dict get $trees $key]] flops"
  lappend order {*}[serpentine [dict get $trees $key] $from_north]
  set from_north [expr {!$from_north}]
}

# the synchronizer's second stage follows its first, so that the first stage feeds nothing else
set first [$block findInst {u_clocks.u_reset_sync.first_stage$_DFF_P_}]
set second [$block findInst {u_clocks.u_reset_sync.second_stage$_DFF_P_}]
if {$first eq "NULL" || $second eq "NULL"} {
  error "reset synchronizer flops not found"
}
set order [lsearch -all -inline -not -exact $order $second]
set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]

# four chains of equal length, never cut between the two synchronizer stages
set chain_count 4
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {$chain * [llength $order] / $chain_count}]
  if {[lindex $order [expr {$cut - 1}]] eq $first} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts [llength $order]

# stitch, with a lockup latch where the tree changes
# The latch takes the launching tree, or the clock pin where either side sits there. A latch on a late tree would give
# a divider at the pin only half a period, which fails the functional timing of the scan input at 1 GHz.
set clock_pin [[$block findBTerm clk_core] getNet]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  set previous {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous ne {} && $clock_net ne [[$previous findITerm CLK] getNet]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      set latch_out [odb::dbNet_create $block "scan_lockup_output_$latches"]
      set latch_clock [[$previous findITerm CLK] getNet]
      if {$clock_net eq $clock_pin} {
        set latch_clock $clock_pin
      }
      [$latch findITerm CLK] connect $latch_clock
      [$latch findITerm D] connect $source
      [$latch findITerm Q] connect $latch_out
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set source $latch_out
      incr latches
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # the output buffer now takes the chain in place of its tie cell
  set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set input [$output_buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
connect_supplies
puts "lockup latches: $latches"

# no flop left on its own loop
foreach inst $order {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is not stitched"
  }
}

# port buffers
buffer_ports -inputs -outputs

# new cells into the placement
global_placement -incremental -timing_driven -density $place_density
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints $build_dir/stitch.setup.rpt
report_stage stitch

save_stage stitch
write_verilog $build_dir/stitch.v
