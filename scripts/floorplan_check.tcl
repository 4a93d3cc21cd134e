source flow/common.tcl

# targets from the specification
set targets {
  aec_port {utilization 58 tolerance 4 top_layer M6 supply_layer M6}
  aec_top {top_layer M7 supply_layer M7 partition_gap 12.0 banks 16 stores 4}
}

source flow/$block/setup.tcl
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  load_stage place
}

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "fail $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# pin centre and edge
proc pin_place {name} {
  set term [$::db_block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    return {}
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge inside
  if {[$box yMin] == [$::die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$::die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$::die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$::die xMax]} {
    set edge east
  }
  list $x $edge [[$box getTechLayer] getName]
}

proc signal_terms {} {
  set names {}
  foreach term [$::db_block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  return $names
}

# group of a pin in the west-to-east order of the north edge
proc north_group {name} {
  set index 0
  foreach pattern {hist1_* hist0_* sym* res* cfg_* tap_* port_ready} {
    if {[string match $pattern $name]} {
      return $index
    }
    incr index
  }
  return -1
}

# utilization
if {[dict exists $targets $block utilization]} {
  set area 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set percent [expr {100.0 * $area / $core_area}]
  set goal [dict get $targets $block utilization]
  set tolerance [dict get $targets $block tolerance]
  verdict utilization [expr {abs($percent - $goal) <= $tolerance}] \
    [format "%.1f%% of the core, target %s%% within %s points" $percent $goal $tolerance]
}

# placed cells
set unplaced 0
foreach inst [$db_block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances without a place"

# keep-outs: hard blockages and macro halos hold no cell, soft blockages little
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set zones {}
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list [$blockage isSoft] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list 0 [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
set intruders 0
set soft_area 0
set soft_used 0
foreach zone $zones {
  lassign $zone soft x0 y0 x1 y1 owner
  if {$soft} {
    set soft_area [expr {$soft_area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getName] eq $owner} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {$soft} {
        set soft_used [expr {$soft_used + double([$box dx]) * [$box dy]}]
      } elseif {![string match *TAPCELL* [$master getName]]} {
        incr intruders
      }
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "[llength $zones] zones, $intruders cells inside hard blockages or halos"
if {$soft_area > 0} {
  set share [expr {100.0 * $soft_used / $soft_area}]
  verdict channels [expr {$share <= 10.0}] [format "%.1f%% of the channel blockages filled, at most 10%%" $share]
}

# pin sides and order
set wrong {}
set missing {}
set north {}
foreach name [signal_terms] {
  set place [pin_place $name]
  if {$place eq {}} {
    lappend missing $name
    continue
  }
  lassign $place x edge
  if {[regexp {^(tx_code|ec_code)} $name] || $name eq "clk_core" && $block eq "aec_top"} {
    set side south
  } else {
    set side north
  }
  if {$edge ne $side} {
    lappend wrong "$name ($edge)"
  }
  if {$edge eq "north"} {
    lappend north [list $x $name]
  }
}
verdict pins_placed [expr {$missing eq {}}] "[llength $missing] pins without a shape"
verdict pin_sides [expr {$wrong eq {}}] "[llength $wrong] pins on the wrong edge"

if {$block eq "aec_port"} {
  set last -1
  set unordered {}
  foreach pin [lsort -real -index 0 $north] {
    set group [north_group [lindex $pin 1]]
    if {$group < 0} continue
    if {$group < $last} {
      lappend unordered [lindex $pin 1]
    }
    set last [expr {max($last, $group)}]
  }
  verdict pin_order [expr {$unordered eq {}}] "[llength $unordered] north pins out of order [lrange $unordered 0 4]"

  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock [pin_place clk_core]
  set offset [expr {$clock eq {} ? 1e9 : abs([lindex $clock 0] - $middle)}]
  verdict clock_pin [expr {[lindex $clock 1] eq "north" && $offset <= $pin_pitch * $dbu}] \
    [format "clk_core on the %s edge, %.3f um from its middle" [lindex $clock 1] [microns $offset]]

  set far {}
  foreach name [list rst_n div_start scan_mode scan_en {*}[lsearch -all -inline [signal_terms] scan_*]] {
    set place [pin_place $name]
    if {$place eq {} || abs([lindex $place 0] - [lindex $clock 0]) > 4 * $dbu} {
      lappend far $name
    }
  }
  verdict clock_neighbours [expr {$far eq {}}] "[llength $far] reset and scan pins more than 4 um from clk_core [lrange $far 0 4]"
}

if {$block eq "aec_top"} {
  set partitions {}
  foreach index {0 1 2 3} {
    set inst [$db_block findInst u_port$index]
    if {$inst eq "NULL"} {
      verdict partitions 0 "u_port$index missing"
      continue
    }
    set box [$inst getBBox]
    dict set partitions $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
  if {[dict size $partitions] == 4} {
    set gaps {}
    foreach index {0 1 2} {
      lappend gaps [microns [expr {[lindex [dict get $partitions [expr {$index + 1}]] 0] - [lindex [dict get $partitions $index] 2]}]]
    }
    set limit [dict get $targets $block partition_gap]
    verdict partition_gaps [expr {[tcl::mathfunc::max {*}$gaps] <= $limit}] "gaps $gaps um, at most $limit"

    set clock [pin_place clk_core]
    set west [lindex [dict get $partitions 1] 2]
    set east [lindex [dict get $partitions 2] 0]
    verdict clock_pin [expr {$clock ne {} && [lindex $clock 0] > $west && [lindex $clock 0] < $east}] \
      "clk_core between u_port1 and u_port2"

    set astray {}
    foreach name [signal_terms] {
      if {![regexp {^(tx_code|ec_code|sym|res)_p(\d)} $name -> kind index]} continue
      lassign [dict get $partitions $index] x0 y0 x1 y1
      set x [lindex [pin_place $name] 0]
      if {$x < $x0 || $x > $x1} {
        lappend astray $name
      }
    }
    verdict port_pins [expr {$astray eq {}}] "[llength $astray] port pins outside their partition's span [lrange $astray 0 4]"
  }

  # macro orientation and rows
  set banks 0
  set stores 0
  set faults {}
  foreach inst [$db_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {^u_port\d$} $name] && $orient ne "R0"} {
      lappend faults "$name $orient"
    }
    if {[regexp {port_logic\[(\d)\]\.window\[(\d)\]\.u_bank_(even|odd)} $name -> port window side]} {
      incr banks
      set want [expr {$side eq "even" ? "MY" : "R0"}]
      if {$orient ne $want} {
        lappend faults "$name $orient, not $want"
      }
      lassign [dict get $partitions $port] x0 y0 x1 y1
      if {[$box yMin] < $y1 || [$box xMin] < $x0 || [$box xMax] > $x1} {
        lappend faults "$name not behind u_port$port"
      }
      if {$side eq "even"} {
        set pair [$db_block findInst [string map {u_bank_even u_bank_odd} [$inst getName]]]
        if {$pair eq "NULL" || [[$pair getBBox] xMin] <= [$box xMax]} {
          lappend faults "$name does not face its odd bank"
        }
      }
    }
    if {[regexp {port_logic\[(\d)\]\.u_tap_store} $name -> port]} {
      incr stores
      lassign [dict get $partitions $port] x0 y0 x1 y1
      if {$orient ne "R0" || [$box yMin] < $y1 || [$box xMin] < $x0 || [$box xMax] > $x1} {
        lappend faults "$name $orient, not behind u_port$port"
      }
    }
  }
  verdict macros [expr {$faults eq {} && $banks == [dict get $targets $block banks] && $stores == [dict get $targets $block stores]}] \
    "$banks banks, $stores tap stores, [llength $faults] faults [lrange $faults 0 3]"
}

# scan flops
set scan 0
set plain {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {$scan > 0 && $plain eq {}}] "$scan scan flops, [llength $plain] other flops or latches [lrange $plain 0 3]"

# routing layers
set top_layer [dict get $targets $block top_layer]
set supply_layer [dict get $targets $block supply_layer]
set highest [lindex [split $signal_layers -] 1]
verdict routing_setting [expr {[layer_level $highest] <= [layer_level $top_layer] && [lindex [split $clock_layers -] 1] eq $highest}] \
  "signal $signal_layers, clock $clock_layers, top layer $top_layer"
set stored [$db_block getMaxRoutingLayer]
verdict routing_layers [expr {$stored > 0 && $stored <= [layer_level $top_layer]}] "highest routing level in the database $stored"

set high {}
foreach name [signal_terms] {
  set place [pin_place $name]
  if {$place ne {} && [layer_level [lindex $place 2]] > [layer_level $top_layer]} {
    lappend high $name
  }
}
verdict pin_layers [expr {$high eq {}}] "[llength $high] signal pins above $top_layer"

set supply_faults {}
foreach net {VDD VSS} {
  set net [$db_block findNet $net]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend supply_faults "no pin"
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend supply_faults "[$term getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [layer_level $top_layer]} {
        lappend supply_faults "grid on [$layer getName]"
      }
    }
  }
}
verdict supply_pins [expr {$supply_faults eq {}}] "supply pins on $supply_layer, [llength $supply_faults] faults [lrange [lsort -unique $supply_faults] 0 3]"

puts "floorplan check of $block: $failures failed"
if {$failures > 0} {
  error "floorplan check failed"
}
