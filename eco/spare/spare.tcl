source [file dirname [info script]]/../common.tcl

# centres of the level's own registers in microns, memories and partitions aside
proc register_points {} {
  set points {}
  foreach cell [all_registers -cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      error "register [get_full_name $cell] is not in the layout"
    }
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  if {[llength $points] == 0} {
    error "no registers found"
  }
  return $points
}

proc nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance {}
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Cluster centres by a k-centre search over the registers: the first centres stand at the registers furthest from
# those before, then each centre moves to the middle of the registers nearest to it, which lowers the largest distance.
proc cluster_centres {points count} {
  set centres [list [lindex $points 0]]
  set distances [lmap point $points { lindex [nearest $point $centres] 1 }]
  while {[llength $centres] < $count} {
    set far 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[lindex $distances $i] > [lindex $distances $far]} {
        set far $i
      }
    }
    set centre [lindex $points $far]
    lappend centres $centre
    set distances [lmap point $points distance $distances {
      lassign $point x y
      lassign $centre cx cy
      expr {min($distance, abs($x - $cx) + abs($y - $cy))}
    }]
  }

  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set index [lindex [nearest $point $centres] 0]
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    # the middle of a group in Manhattan distance, taken on the diagonals
    set centres [lmap group $members centre $centres {
      if {$group eq {}} {
        set centre
      } else {
        set sums [lmap point $group { expr {[lindex $point 0] + [lindex $point 1]} }]
        set differences [lmap point $group { expr {[lindex $point 0] - [lindex $point 1]} }]
        set u [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
        set v [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
        list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]
      }
    }]
  }
  set largest 0.0
  foreach point $points {
    set largest [expr {max($largest, [lindex [nearest $point $centres] 1])}]
  }
  puts [format "centres: %d for %d registers, largest distance %.1f um before placement" $count [llength $points] \
    $largest]
  return $centres
}

# keep-outs in database units: blockages, macro halos and a band along the die's edges for the pins
proc keep_outs {halo edge_band} {
  set boxes {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set grow [expr {round($halo * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set die [$::block getDieArea]
  set band [expr {round($edge_band * $::dbu)}]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  lappend boxes [list $x0 $y0 $x1 [expr {$y0 + $band}]] [list $x0 [expr {$y1 - $band}] $x1 $y1] \
    [list $x0 $y0 [expr {$x0 + $band}] $y1] [list [expr {$x1 - $band}] $y0 $x1 $y1]
  return $boxes
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# free sites: runs of abutting fill cells outside the keep-outs, as {y x0 x1 orient}
proc free_runs {keep_outs} {
  set fills {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keep_outs]} continue
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
  set runs {}
  dict for {y cells} $fills {
    set start {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 orient
      if {$start ne {} && $x0 != $end} {
        lappend runs [list $y $start $end $run_orient]
        set start {}
      }
      if {$start eq {}} {
        set start $x0
        set run_orient $orient
      }
      set end $x1
    }
    lappend runs [list $y $start $end $run_orient]
  }
  return $runs
}

# the fill under a new cell goes, the rest is filled again at the end
proc clear_fill {x0 y x1} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
      odb::dbInst_destroy $inst
    }
  }
}

# M2 shapes of signal wiring by row, for cells that carry M2 of their own
proc wiring_m2 {} {
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set ::row_height $row_height
  set tech [$::db getTech]
  set m2 [$tech findLayer M2]
  set via_boxes {}
  set ::m2_rows {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        if {![dict exists $via_boxes $name]} {
          set via [$tech findVia $name]
          if {$via eq "NULL"} {
            set via [$::block findVia $name]
          }
          dict set via_boxes $name [lmap box [$via getBoxes] {
            if {[$box getTechLayer] ne $m2} continue
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }]
        }
        set boxes [lmap box [dict get $via_boxes $name] {
          lassign $box x0 y0 x1 y1
          list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }]
      } elseif {[lindex $shape 0] eq "M2"} {
        set boxes [list [lrange $shape 1 4]]
      } else {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
          dict lappend ::m2_rows $row $box
        }
      }
    }
  }
}

# a master's own M2 shapes, pins and obstructions, in its own frame
proc master_m2 {master} {
  if {[dict exists $::master_boxes [$master getName]]} {
    return [dict get $::master_boxes [$master getName]]
  }
  set boxes {}
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ::master_boxes [$master getName] $boxes
  return $boxes
}
set ::master_boxes {}

# The cell's M2 keeps 90 nm along the track and 36 nm across it from signal wiring, which covers the end-of-line and
# corner rules.
proc m2_clear {master x y orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box [master_m2 $master] {
    lassign $box x0 y0 x1 y1
    switch $orient {
      MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
      MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
      R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] \
        x0 y0 x1 y1 }
    }
    set grown [list [expr {$x + $x0 - 90}] [expr {$y + $y0 - 36}] [expr {$x + $x1 + 90}] [expr {$y + $y1 + 36}]]
    set row [expr {$y / $::row_height}]
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {[dict exists $::m2_rows $near] && [overlaps $grown [dict get $::m2_rows $near]]} {
        return 0
      }
    }
  }
  return 1
}

# the sites a new cell takes out of its run
proc take_sites {index_run x width} {
  lassign [lindex $::runs $index_run] y x0 x1 orient
  set ::runs [lreplace $::runs $index_run $index_run]
  if {$x - $x0 > 0} {
    lappend ::runs [list $y $x0 $x $orient]
  }
  if {$x1 - $x - $width > 0} {
    lappend ::runs [list $y [expr {$x + $width}] $x1 $orient]
  }
  clear_fill $x $y [expr {$x + $width}]
}

# the free sites nearest to a point where a master fits with its M2 clear, as {run x}
proc nearest_sites {master cx cy} {
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set width [$master getWidth]
  set candidates {}
  set index_run 0
  foreach run $::runs {
    lassign $run y x0 x1 orient
    if {$x1 - $x0 >= $width} {
      set x [expr {max($x0, min($cx - $width / 2, $x1 - $width))}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      lappend candidates [list [expr {abs($x + $width / 2 - $cx) + abs($y + $::row_height / 2 - $cy)}] $index_run]
    }
    incr index_run
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set index_run [lindex $candidate 1]
    lassign [lindex $::runs $index_run] y x0 x1 orient
    set x [expr {max($x0, min($cx - $width / 2, $x1 - $width))}]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    # steps away from the point within the run
    for {set step 0} {$step <= ($x1 - $x0) / $site} {incr step} {
      foreach at [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
        if {$at < $x0 || $at + $width > $x1} continue
        if {[m2_clear $master $at $y $orient]} {
          return [list $index_run $at]
        }
      }
    }
  }
  error "no free sites for [$master getName] near [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]"
}

proc create_spare {name master index_run x tie_net} {
  lassign [lindex $::runs $index_run] y x0 x1 orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" || [is_tie_cell $name]} {
      $term connect $tie_net
    }
  }
  take_sites $index_run $x [$master getWidth]
  return $inst
}

# A cluster's cells with M1 shapes alone go into the run nearest to its centre that holds them all and a tie cell, or,
# where no run within reach is that long, into the nearest runs that hold them, each part with a tie cell of its own.
# Cells that carry M2 of their own go one by one to the nearest sites where that M2 clears the signal wiring, and take
# the tie net of the first part.
proc place_cluster {index centre cells tie reach} {
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set tie_master [$::db findMaster $tie]
  lassign $centre cx cy
  set cx [expr {round($cx * $::dbu)}]
  set cy [expr {round($cy * $::dbu)}]
  set pending {}
  set own_m2 {}
  foreach {role name} $cells {
    set master [$::db findMaster $name]
    if {[master_m2 $master] eq {}} {
      lappend pending $role $master
    } else {
      lappend own_m2 $role $master
    }
  }

  set part 0
  set parts {}
  while {$pending ne {}} {
    set need [$tie_master getWidth]
    foreach {role master} $pending {
      incr need [$master getWidth]
    }
    set largest [expr {[$tie_master getWidth] + [tcl::mathfunc::max {*}[lmap {role master} $pending { $master getWidth }]]}]

    # the whole remainder within reach, else the nearest run that holds the largest cell
    foreach wanted [list $need $largest] {
      set best {}
      set best_distance {}
      set index_run 0
      foreach run $::runs {
        lassign $run y x0 x1 orient
        set room [expr {$x1 - $x0}]
        if {$room >= $wanted} {
          set width [expr {min($need, $room)}]
          set x [expr {max($x0, min($cx - $width / 2, $x1 - $width))}]
          set x [expr {$x0 + (($x - $x0) / $site) * $site}]
          set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $::row_height / 2 - $cy)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best [list $index_run $x]
            set best_distance $distance
          }
        }
        incr index_run
      }
      if {$best ne {} && ($wanted == $largest || $best_distance <= $reach * $::dbu)} break
      set best {}
    }
    if {$best eq {}} {
      error "no free sites for cluster $index"
    }
    lassign $best index_run x
    lassign [lindex $::runs $index_run] y x0 x1 orient

    # cells in order while they fit, the tie cell among them
    set placed {}
    set rest {}
    set room [expr {$x1 - $x - [$tie_master getWidth]}]
    foreach {role master} $pending {
      if {[$master getWidth] <= $room} {
        lappend placed $role $master
        set room [expr {$room - [$master getWidth]}]
      } else {
        lappend rest $role $master
      }
    }
    set pending $rest
    set half [expr {[llength $placed] / 4 * 2}]
    set order [concat [lrange $placed 0 [expr {$half - 1}]] [list tie$part $tie_master] [lrange $placed $half end]]

    set tie_net [odb::dbNet_create $::block [tie_net_name $index $part]]
    lappend ::tie_nets $tie_net
    if {$part == 0} {
      set first_tie $tie_net
    }
    set start $x
    foreach {role master} $order {
      # the run shrinks from the left as cells go in, so its index is found again each time
      set index_run [lsearch -exact $::runs [list $y $x $x1 $orient]]
      if {$index_run < 0} {
        set index_run [lsearch -exact $::runs [list $y $x0 $x1 $orient]]
      }
      create_spare [spare_name $index $role] $master $index_run $x $tie_net
      incr x [$master getWidth]
    }
    lappend parts [format "%.3f %.3f %.3f" [expr {$start / double($::dbu)}] [expr {$y / double($::dbu)}] \
      [expr {($x - $start) / double($::dbu)}]]
    incr part
  }

  foreach {role master} $own_m2 {
    lassign [nearest_sites $master $cx $cy] index_run x
    set inst [create_spare [spare_name $index $role] $master $index_run $x $first_tie]
    lassign [$inst getLocation] ix iy
    lappend parts [format "%.3f %.3f %.3f" [expr {$ix / double($::dbu)}] [expr {$iy / double($::dbu)}] \
      [expr {[$master getWidth] / double($::dbu)}]]
  }
  puts [format "cluster %02d at %.1f %.1f: %d parts (x y width in um) %s" $index [expr {$cx / double($::dbu)}] \
    [expr {$cy / double($::dbu)}] [llength $parts] [join $parts {, }]]
}

# the register furthest from the bounding box of its nearest cluster, as {distance x y}
proc furthest_register {points} {
  set boxes {}
  foreach inst $::spares {
    regexp $::spare_regexp [$inst getName] -> cluster
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $edges
  }
  set furthest {0 0 0}
  foreach point $points {
    lassign $point x y
    set x [expr {$x * $::dbu}]
    set y [expr {$y * $::dbu}]
    set nearest {}
    foreach box [dict values $boxes] {
      lassign $box x0 y0 x1 y1
      set distance [expr {(max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)) / double($::dbu)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $furthest 0]} {
      set furthest [list $nearest {*}$point]
    }
  }
  return $furthest
}

# Clusters at the centres, then one more at each register that is left further than the limit from a cluster's
# bounding box, since placement can move a cluster some microns off its centre.
proc place_clusters {points centres cells tie reach limit} {
  set index 0
  foreach centre $centres {
    place_cluster $index $centre $cells $tie $reach
    incr index
  }
  while {1} {
    lassign [furthest_register $points] distance x y
    puts [format "largest distance %.2f um at %.1f %.1f" $distance $x $y]
    if {$distance <= $limit} break
    place_cluster $index [list $x $y] $cells $tie $reach
    incr index
  }
}

# a spare cell to the nearest free sites of another row, the sites it leaves free for fill
proc move_spare {inst} {
  set box [$inst getBBox]
  set cy [$box yMin]
  set saved $::runs
  set ::runs [lsearch -all -inline -not -index 0 $::runs $cy]
  set choice [nearest_sites [$inst getMaster] [expr {([$box xMin] + [$box xMax]) / 2}] $cy]
  set kept [lindex $::runs [lindex $choice 0]]
  set ::runs $saved
  lassign $choice index_run x
  set index_run [lsearch -exact $::runs $kept]
  lassign $kept y
  $inst setOrient [lindex $kept 3]
  $inst setLocation $x $y
  take_sites $index_run $x [[$inst getMaster] getWidth]
  puts [format "moved %s to %.3f %.3f" [$inst getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# spare cells at the places of rule violations in a report of the router
proc cells_at_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set found 0
    foreach source $sources {
      if {[regexp "^inst:($::spare_prefix\\S+)" $source -> name]} {
        lappend names $name
        set found 1
      }
    }
    if {$found} continue
    # a tie net's wire: the spare cell of that net nearest to the place
    foreach source $sources {
      if {![regexp "^net:($::spare_prefix\\S+)" $source -> net_name]} continue
      set x [expr {($x0 + $x1) / 2 * $::dbu}]
      set y [expr {($y0 + $y1) / 2 * $::dbu}]
      set best {}
      set best_distance {}
      foreach term [[$::block findNet $net_name] getITerms] {
        set inst [$term getInst]
        if {[is_tie_cell [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [$inst getName]
          set best_distance $distance
        }
      }
      lappend names $best
      set found 1
    }
    if {!$found} {
      error "a violation away from the spare cells: $sources at $x0 $y0"
    }
  }
  lsort -unique $names
}

# A spare pin under held wiring can have no way in, or a tie wire can fail to close beside it. Such a cell moves to
# the nearest free sites in another row, and every tie net is routed again.
proc route_ties {layers report} {
  set_net_routing -layers $layers [lmap net $::tie_nets { $net getName }]
  for {set attempt 1} {1} {incr attempt} {
    foreach net $::tie_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set held [hold_wiring $::tie_nets]
    global_route -congestion_report_file $::build_dir/spare.congestion.rpt
    set failed [catch {tee -variable output "route_detailed $report"} message]
    release_wiring $held
    if {$failed} {
      set blocked [lsort -unique [lmap {line name} [regexp -all -inline {No access point for (\S+)/\S+} $output] {
        set name
      }]]
      if {$blocked eq {}} {
        error "routing failed: $message"
      }
    } else {
      tee -variable output "detailed_route -check_only -output_drc $::build_dir/spare.check.rpt"
      if {![regexp {Number of violations = (\d+)} $output -> count]} {
        error "the rule check printed no count"
      }
      puts "attempt $attempt: $count rule violations"
      if {$count == 0} break
      set blocked [cells_at_violations $::build_dir/spare.check.rpt]
    }
    if {$attempt >= 5} {
      error "tie nets not routed clean after $attempt attempts"
    }
    foreach name $blocked {
      move_spare [$::block findInst $name]
    }
  }
  foreach net $::tie_nets {
    if {[$net getWire] eq "NULL"} {
      error "tie net [$net getName] has no wire after routing"
    }
  }
  puts "routed: [llength $::tie_nets] tie nets in $attempt attempts, [dict size $held] other nets unchanged"
}

# the layers that the tie wiring takes
proc tie_layers {} {
  set layers {}
  foreach net $::tie_nets {
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        set via [[$::db getTech] findVia [lindex $shape 1]]
        if {$via eq "NULL"} {
          set via [$::block findVia [lindex $shape 1]]
        }
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set layers [lindex $shape 0] 1
      }
    }
  }
  lsort -dictionary [dict keys $layers]
}

# fill, the saved layout with its netlist and parasitics, and the timing against the start
proc finish_spares {start fillers args} {
  filler_placement $fillers
  check_placement -verbose
  connect_supplies
  check_supplies
  foreach inst $::spares {
    $inst setDoNotTouch 1
  }
  foreach net $::tie_nets {
    $net setDoNotTouch 1
  }
  set counts {}
  set clusters {}
  foreach inst $::spares {
    if {[is_tie_cell [$inst getName]]} continue
    dict incr counts [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    regexp $::spare_regexp [$inst getName] -> cluster
    dict set clusters $cluster 1
  }
  puts "spares: [tcl::mathop::+ {*}[dict values $counts]] cells in [dict size $clusters] clusters,\
    [llength $::tie_nets] tie cells, $counts"
  puts "tie wiring layers: [tie_layers]"

  write_results {*}$args

  # the spares may not move the level's worst slack by more than 0.1 ps (the timer's unit)
  compare_slack $start "the spares moved timing" 0.1 0.1
}
