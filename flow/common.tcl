source [file dirname [info script]]/kit.tcl

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

# libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
if {[info exists ::env(CORNERS)]} {
  # slow and fast in one session, for repair
  define_corners {*}$::env(CORNERS)
  foreach name $::env(CORNERS) {
    foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $name]] { read_liberty -corner $name $lib }
    foreach lib $macro_libs { read_liberty -corner $name $lib }
  }
} else {
  foreach lib [corner_libs $corner] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
}
set_dont_use $dont_use

set_thread_count $::env(THREADS)

proc set_flow_rc {} {
  source $::platform/setRC.tcl
  # the platform's clock wire figure is several times the M5 value, which overstates insertion
  set_wire_rc -clock -layer M5
}

proc read_constraints {sdc} {
  read_sdc $sdc
  set_flow_rc
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# pins in a row along the north or south edge, west to east at the given pitch
proc place_pin_row {ports layer edge start pitch} {
  set die [ord::get_die_area]
  set y [expr {$edge eq "top" ? [lindex $die 3] : [lindex $die 1]}]
  set x $start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# bit-level pin names that match a pattern, buses in ascending bit order
proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  if {$names eq {}} {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

# every supply pin of every instance on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$term getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst isFixed]]
    }
  }
  set faults 0
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1 fixed
    if {!$fixed} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    dict for {other box} $boxes {
      if {[string compare $other $name] <= 0} continue
      lassign $box u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        puts "macros $name and $other overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros checked: [dict size $boxes]"
}

# unclocked registers and unconstrained endpoints stop the flow
# An endpoint with a bounded setup path counts as constrained, because an asynchronous input keeps its set_max_delay
# bound with set_false_path -hold and check_setup lists it all the same.
proc check_constraints {report {unstitched {}}} {
  check_setup -verbose -no_clock -generated_clocks -loops > $report
  set text [read [set file [open $report]]][close $file]
  if {[regexp -line {^Warning:} $text]} {
    puts $text
    error "clocks incomplete, see $report"
  }

  check_setup -verbose -unconstrained_endpoints >> $report
  set text [read [set file [open $report]]][close $file]
  set open {}
  foreach line [split $text \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set waived 0
    foreach pattern $unstitched {
      if {[string match $pattern $name]} {
        set waived 1
      }
    }
    if {$waived} {
      puts "left open until the chains are stitched: $name"
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
      lappend open $name
    }
  }
  if {$open ne {}} {
    puts "unconstrained endpoints: [join $open {, }]"
    error "[llength $open] endpoints unconstrained, see $report"
  }
}

proc report_stage {stage} {
  set file $::build_dir/$stage.timing.rpt
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -digits 3 >> $file
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_design_area
}

# insertion and skew of the functional clocks, each corner
proc report_insertion {} {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach clock {clk_core clk_half clk_quarter} {
      puts "mean arrival $clock $corner [format %.1f [mean_clock_arrival $clock $corner]]"
      report_clock_latency -clock $clock -corner $corner -digits 1
    }
  }
}

# share of slvt cells, taps and fill aside
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "slvt cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

# global route with repair on the routes, which stops on overflow
proc route_and_repair {} {
  set report $::build_dir/route.congestion.rpt
  global_route -congestion_report_file $report -verbose

  estimate_parasitics -global_routing
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $report

  # The kit's LEF has no antenna rules, so both calls are expected to find nothing.
  repair_antennas -jumper_only
  check_antennas -report_file $::build_dir/route.antenna.rpt

  estimate_parasitics -global_routing
  report_stage global_route
}

# detailed route between M2 and the top of the signal layers
proc route_detailed {report} {
  regexp {M\d+$} $::signal_layers top_layer
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}

# timing on extracted wires, with the level's clock report
proc extract_and_report {stage clock_report} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
  report_stage $stage
  report_worst_slack -min -digits 3
  $clock_report
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

# repair on extracted wires where the routed database misses, then route the touched nets again
proc eco_repair {clock_report} {
  lassign [extract_and_report eco_before $clock_report] setup hold
  puts "extracted: setup [format %.3f $setup], hold [format %.3f $hold]"

  # A latch that borrows time reads a slack of zero, which can print as a rounding error below it.
  if {$setup > -0.001 && $hold > -0.001} {
    # The routed database is copied on file, because extraction drops the router's patches from the one in memory.
    foreach suffix {odb def} {
      file copy -force $::build_dir/route.$suffix $::build_dir/eco.$suffix
      file mtime $::build_dir/eco.$suffix [clock seconds]
    }
    puts "eco: no violation, routed database taken over"
    return
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_detailed $::build_dir/eco.drc.rpt

  save_stage eco

  lassign [extract_and_report eco_after $clock_report] setup hold
  puts "eco: extracted after repair, setup [format %.3f $setup], hold [format %.3f $hold]"
}
