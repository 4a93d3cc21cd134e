source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_lef $build_dir/../$partition/$partition.lef
read_liberty $build_dir/../$partition/${partition}_slow.lib
load_stage scan
read_constraints $::env(SDC)

# stop before placement on gaps in the constraints or the grid
# The partitions' scan outputs have no timing arc until their chains are stitched, so the top's scan outputs stay open.
check_constraints $build_dir/place.setup.rpt {scan_out*}
check_macros
check_supplies

# each port's packer, address logic and tap saver beside its banks
# The groups are made here, after the scan swap, because the swap makes new flop instances.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($partition_gap / 2 * $dbu)}]
set logic {}
set row_top {}
foreach inst [$block getInsts] {
  if {![regexp {^port_logic\[(\d)\]} [string map {\\ {}} [$inst getName]] -> index]} continue
  if {[[$inst getMaster] isBlock]} {
    set top [[$inst getBBox] yMax]
    if {![dict exists $row_top $index] || [dict get $row_top $index] < $top} {
      dict set row_top $index $top
    }
  } else {
    dict lappend logic $index $inst
  }
}
foreach index {0 1 2 3} {
  set box [[$block findInst u_port$index] getBBox]
  set region [odb::dbRegion_create $block bank_row_$index]
  odb::dbBox_create $region [expr {[$box xMin] - $margin}] [$box yMax] [expr {[$box xMax] + $margin}] [dict get $row_top $index]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region bank_row_$index]
  foreach inst [dict get $logic $index] {
    $group addInst $inst
  }
  puts "bank row $index: [llength [dict get $logic $index]] cells"
}

global_placement -timing_driven -density $place_density

# slew, capacitance and fanout before legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

# congestion after placement, per layer
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file $build_dir/place.congestion.rpt

save_stage place
write_verilog $build_dir/place.v
