source flow/common.tcl
source flow/aec_port/setup.tcl

# release 1.0 partition, routed and signed off
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(START_SPEF)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# stage-5 cancellation-code registers by bit
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_codes\.ec_scaled\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set registers $bit $inst
  }
}
if {[dict size $registers] != 32} {
  error "expected 32 ec_scaled registers, found [dict size $registers]"
}

proc data_pin {inst} {
  set term [$inst findITerm D]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName] has no connected D pin"
  }
  return $term
}

# the timer's cells of the same registers, by name without escapes
set timer_cells {}
foreach cell [get_cells -hierarchical u_codes.ec_scaled*] {
  dict set timer_cells [string map {\\ {}} [get_full_name $cell]] $cell
}

proc endpoint_slack {inst delay} {
  set cell [dict get $::timer_cells [string map {\\ {}} [$inst getName]]]
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  get_property [lindex [find_timing_paths -to $pin -path_delay $delay] 0] slack
}

proc report_endpoints {label} {
  foreach bit [lsort -integer [dict keys $::registers]] {
    set inst [dict get $::registers $bit]
    puts [format "%s ec_scaled\[%d\] setup %.1f hold %.1f" $label $bit [endpoint_slack $inst max] [endpoint_slack $inst min]]
  }
}

report_endpoints before

# free sites beside a point: a run of abutting fill cells in a nearby row, as wide as the master
proc fill_runs {} {
  set runs {}
  set fills {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  dict for {y cells} $fills {
    set run {}
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x width inst
      if {$x != $end && $run ne {}} {
        lappend runs [list $y $run]
        set run {}
      }
      lappend run $inst
      set end [expr {$x + $width}]
    }
    if {$run ne {}} {
      lappend runs [list $y $run]
    }
  }
  return $runs
}

proc place_beside {inst target} {
  lassign [$target getLocation] tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  foreach run [fill_runs] {
    lassign $run y cells
    lassign [[lindex $cells 0] getLocation] x0
    set last [lindex $cells end]
    set x1 [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
    if {$x1 - $x0 < $width} continue
    set x [expr {max($x0, min($tx, $x1 - $width))}]
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list $x $y $cells]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName]"
  }
  lassign $best x y cells

  # fill under the new cell is removed, the rest of the run is filled again at the end
  set orient [[lindex $cells 0] getOrient]
  foreach cell $cells {
    lassign [$cell getLocation] cx
    set cw [[$cell getMaster] getWidth]
    if {$cx < $x + $width && $cx + $cw > $x} {
      odb::dbInst_destroy $cell
      incr ::fill_removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "placed %s at %.3f %.3f, %.2f um from %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$best_distance / 1000.0}] [$target getName]]
}

# the 1.0 clamp gave -128 (8'h80) where the new one gives -127 (8'h81), so bit 0 of each lane's input is set when the
# other seven bits read 1000000
set added {}
set touched {}
set fill_removed 0
foreach lane {0 1 2 3} {
  set bits {}
  for {set i 0} {$i < 8} {incr i} {
    set inst [dict get $registers [expr {8 * $lane + $i}]]
    set term [data_pin $inst]
    lappend bits [$term getNet]
    lappend touched [[$term getNet] getName]
  }
  set register [dict get $registers [expr {8 * $lane}]]

  set low [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_L] eco_clamp_lane${lane}_nor_low]
  set high [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_L] eco_clamp_lane${lane}_nor_high]
  set merge [odb::dbInst_create $block [$db findMaster AO31x2_ASAP7_75t_L] eco_clamp_lane${lane}_merge]
  set low_net [odb::dbNet_create $block eco_clamp_lane${lane}_low]
  set high_net [odb::dbNet_create $block eco_clamp_lane${lane}_high]
  set bit0_net [odb::dbNet_create $block eco_clamp_lane${lane}_bit0]

  foreach {pin net} [list A [lindex $bits 1] B [lindex $bits 2] C [lindex $bits 3] Y $low_net] {
    [$low findITerm $pin] connect $net
  }
  foreach {pin net} [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6] Y $high_net] {
    [$high findITerm $pin] connect $net
  }
  foreach {pin net} [list A1 $low_net A2 $high_net A3 [lindex $bits 7] B [lindex $bits 0] Y $bit0_net] {
    [$merge findITerm $pin] connect $net
  }
  set data [data_pin $register]
  $data disconnect
  $data connect $bit0_net

  foreach inst [list $merge $low $high] {
    place_beside $inst $register
    lappend added $inst
  }
  lappend touched [$low_net getName] [$high_net getName] [$bit0_net getName]
}
connect_supplies
check_placement -verbose
puts "eco: cells added [llength $added], fill cells taken out $fill_removed, nets touched [llength $touched]"

# only the touched nets are routed again
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
route_detailed $build_dir/eco.drc.rpt
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name has no wire after routing"
  }
}

# fill around the new cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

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
report_endpoints after
report_insertion
report_vt_share

# a miss here would need repair on the new cells alone
foreach delay {max min} {
  set slack [sta::worst_slack -$delay]
  puts [format "eco: worst %s slack %.3f" $delay $slack]
  if {$slack < -0.001} {
    error "the ECO misses timing ($delay slack $slack)"
  }
}
