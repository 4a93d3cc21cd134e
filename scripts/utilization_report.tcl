source flow/kit.tcl

set port_dir $::env(PORT_DIR)
set out_dir $::env(BUILD_DIR)
set target 58.0
set tolerance 4.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# the floorplan is judged, the routed layout is reported beside it
# An ECO starts from the routed layout of an earlier build, whose floorplan FLOORPLAN_DIR names. PORT_DEF stands in for
# the floorplan, so that a bad layout can be judged in its place.
set floorplan_dir $port_dir
if {[info exists ::env(FLOORPLAN_DIR)] && $::env(FLOORPLAN_DIR) ne ""} {
  set floorplan_dir $::env(FLOORPLAN_DIR)
}
set floorplan_def $floorplan_dir/floorplan.def
if {[info exists ::env(PORT_DEF)]} {
  set floorplan_def $::env(PORT_DEF)
}
set routed_def $port_dir/final.def
foreach def [list $floorplan_def $routed_def] {
  if {![file exists $def]} {
    error "missing layout $def"
  }
}

# kit cells by name
set buffer_masters {BUF* INV* HB*}
set latch_masters {DLL* DHL*}
set tie_masters {TIE*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# core and every instance of a layout, which is then closed again
proc read_layout {def} {
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set instances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
      CORE_SPACER { set kind fill }
      CORE_WELLTAP { set kind tap }
      default { set kind cell }
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set instances [$inst getName] [list [$master getName] $kind $size [$inst isPlaced] $clock]
  }
  set layout [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] instances $instances]
  odb::dbChip_destroy [[ord::get_db] getChip]
  return $layout
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the kit's views"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# scan flop that the swap after the floorplan puts in place of a flop, empty for any other cell
proc scan_twin {name} {
  if {[regexp {^([^_]+)(_.*)$} $name -> base suffix] && [dict exists $::scan_twins $base]} {
    return [dict get $::scan_twins $base]$suffix
  }
  return ""
}

# cell and tap area of a layout, fill aside
proc placed_area {layout} {
  set area {cell 0.0 tap 0.0 fill 0.0}
  set unplaced 0
  dict for {name entry} [dict get $layout instances] {
    lassign $entry master kind size placed
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    if {!$placed && $kind ne "fill"} {
      incr unplaced
    }
  }
  list [dict get $area cell] [dict get $area tap] $unplaced
}

set floorplan [read_layout $floorplan_def]
set routed [read_layout $routed_def]
set core_area [dict get $routed core]
if {$core_area <= 0 || abs([dict get $floorplan core] - $core_area) > 0.01} {
  error [format "the core of %s (%.1f um2) is not the routed core of %s (%.1f um2)" $floorplan_def \
    [dict get $floorplan core] $routed_def $core_area]
}

# the figure that the outline was sized from: synthesized cells, their scan flop swap and the taps
lassign [placed_area $floorplan] floorplan_cells floorplan_taps
if {$floorplan_cells <= 0} {
  error "no cells in $floorplan_def"
}
set swap 0.0
dict for {name entry} [dict get $floorplan instances] {
  set twin [scan_twin [lindex $entry 0]]
  if {$twin ne ""} {
    set swap [expr {$swap + [master_area $twin] - [lindex $entry 2]}]
  }
}
set sized [expr {$floorplan_cells + $swap + $floorplan_taps}]
set percent [expr {100.0 * $sized / $core_area}]

# routed figure and what the layout steps added to the floorplan, by kind
lassign [placed_area $routed] routed_cells routed_taps unplaced
set routed_percent [expr {100.0 * ($routed_cells + $routed_taps) / $core_area}]
set kinds {scan lockup clock repair resized logic tie tap}
set added [dict create {*}[concat {*}[lmap kind $kinds { list $kind 0.0 }]]]
proc add {kind value} {
  dict set ::added $kind [expr {[dict get $::added $kind] + $value}]
}
dict for {name entry} [dict get $routed instances] {
  lassign $entry master kind size placed clock
  if {$kind eq "fill"} continue
  if {[dict exists $floorplan instances $name]} {
    lassign [dict get $floorplan instances $name] old - old_size
    if {$master eq $old} continue
    set twin [scan_twin $old]
    if {$twin ne "" && [string match SDF* $master]} {
      set twin_size [master_area $twin]
      add scan [expr {$twin_size - $old_size}]
      add resized [expr {$size - $twin_size}]
    } else {
      add resized [expr {$size - $old_size}]
    }
  } elseif {$kind eq "tap"} {
    add tap $size
  } elseif {[matches $master $::latch_masters]} {
    add lockup $size
  } elseif {[matches $master $::buffer_masters]} {
    add [expr {$clock ? "clock" : "repair"}] $size
  } elseif {[matches $master $::tie_masters]} {
    add tie $size
  } else {
    add logic $size
  }
}
dict for {name entry} [dict get $floorplan instances] {
  lassign $entry master kind size
  if {$kind eq "fill" || [dict exists $routed instances $name]} continue
  if {$kind eq "tap"} {
    add tap [expr {-$size}]
  } elseif {[matches $master $::buffer_masters]} {
    add repair [expr {-$size}]
  } else {
    add logic [expr {-$size}]
  }
}
set total [tcl::mathop::+ {*}[dict values $added]]
set gap [expr {$floorplan_cells + $floorplan_taps + $total - $routed_cells - $routed_taps}]
if {abs($gap) > 0.01} {
  error [format "the added area by kind misses the routed area by %.3f um2" $gap]
}

set labels {
  scan {scan flop swap} lockup {lockup latches} clock {clock buffers and inverters}
  repair {repair buffers and inverters} resized {resized cells} logic {logic changed by repair}
  tie {tie cells} tap taps
}
set lines [list [format "core %.1f" $core_area] [format "floorplan cells %.1f" $floorplan_cells] \
  [format "floorplan taps %.1f" $floorplan_taps] [format "floorplan swap %.1f" $swap] \
  [format "utilization floorplan %.1f" $percent]]
foreach kind $kinds {
  lappend lines [format "added %s %.1f" $kind [dict get $added $kind]]
}
lappend lines [format "routed cells %.1f" $routed_cells] [format "routed taps %.1f" $routed_taps] \
  [format "utilization routed %.1f" $routed_percent] "unplaced $unplaced"
set file [open $out_dir/utilization.txt w]
puts $file [join $lines \n]
close $file

puts [format "utilization at the floorplan: %.1f um2 of cells, %.1f um2 of scan flop swap and %.1f um2 of taps in a\
  core of %.1f um2, %.1f%% against %.0f%% within %.0f points" $floorplan_cells $swap $floorplan_taps $core_area \
  $percent $target $tolerance]
puts [format "utilization routed: %.1f um2 of cells and taps, %.1f%%, which is reported and not judged" \
  [expr {$routed_cells + $routed_taps}] $routed_percent]
set parts [lmap kind $kinds { format "%s %.1f um2" [dict get $labels $kind] [dict get $added $kind] }]
puts "utilization added: [join $parts {, }]"
if {$unplaced || abs($percent - $target) > $tolerance} {
  error [format "utilization %.1f%% at the floorplan is not within %.0f points of %.0f%%, or %d routed cells are\
    unplaced" $percent $tolerance $target $unplaced]
}
