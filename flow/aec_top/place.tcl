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

# groups of the top's own logic
# Synthesis names only the registers after their module, so each unnamed gate joins the group of the registers and
# macro pins in its fan-in cone. A gate in the cones of two groups stays free. The groups are made after the scan swap,
# which makes new flop instances.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc group_of {name} {
  set name [string map {\\ {}} $name]
  # the saver's status and result registers are read by the registers and find their own place between the two
  if {[regexp {^port_logic\[\d\]\.u_tap_saver\.(view|result)_} $name]} {
    return {}
  }
  if {[regexp {^port_logic\[(\d)\]\.u_tap_s(aver|tore)} $name -> index]} {
    return saver_$index
  }
  if {[regexp {^port_logic\[(\d)\]\.(u_hist_|window)} $name -> index]} {
    return history_$index
  }
  if {[string match u_axi_regs.* $name]} {
    return registers
  }
  return {}
}

set members {}
set seeds {}
foreach inst [$block getInsts] {
  set group [group_of [$inst getName]]
  if {$group eq {}} continue
  if {![[$inst getMaster] isBlock]} {
    dict set members $inst $group
  }
  lappend seeds $inst $group
}
set cones {}
foreach {inst group} $seeds {
  set stack [list $inst]
  set seen [dict create $inst 1]
  while {$stack ne {}} {
    set stack [lassign $stack current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal] || [$term isClocked]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $seen $source] || [$master isBlock] || [$master isSequential]} continue
      if {[group_of [$source getName]] ne {}} continue
      dict set seen $source 1
      dict set cones $source $group 1
      lappend stack $source
    }
  }
}
dict for {inst groups} $cones {
  if {[dict size $groups] == 1} {
    dict set members $inst [lindex [dict keys $groups] 0]
  }
}

# regions
# Each saver stands over its partition's tap pins beside its tap store, each port's history logic between its banks
# and its partition's history pins, and the registers in the north band at the middle.
set die [$block getDieArea]
set core [$block getCoreArea]
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}
set regions {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_port$index] getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  dict set regions saver_$index [list [expr {$west + $saver_start}] $north [expr {$west + $saver_end}] [expr {$north + $saver_height}]]
  dict set regions history_$index [list [expr {$west + $history_start}] $north [expr {$west + $history_end}] [expr {$north + $history_height}]]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set top [expr {[$core yMax] / double($dbu)}]
dict set regions registers [list [expr {$middle - $register_width / 2}] [expr {$top - $north_band}] [expr {$middle + $register_width / 2}] $top]

set area {}
dict for {inst group} $members {
  set master [$inst getMaster]
  dict incr area $group [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin] / double($dbu))}]
  set x1 [expr {min($x1, [$core xMax] / double($dbu))}]
  dict set regions $name [list $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
}
dict for {inst group} $members {
  [$block findGroup $group] addInst $inst
}
foreach name [lsort [dict keys $regions]] {
  lassign [dict get $regions $name] x0 y0 x1 y1
  set cells [llength [[$block findGroup $name] getInsts]]
  puts [format "region %s: %d cells, %.1f um2 in %.1f x %.1f um" $name $cells \
    [expr {[dict get $area $name] / double($dbu * $dbu)}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# clock entry mux beside the clk_core pin in the south band, so that the trunk starts at the pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set site_step [expr {round($site_width * $dbu)}]
set x [expr {[$core xMin] + (([$pin_box xMin] - [$core xMin]) / $site_step) * $site_step}]
foreach name {u_clk_entry.u_entry_mux.u_select u_clk_entry.u_entry_mux.u_select_inv} {
  set inst [$block findInst $name]
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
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
