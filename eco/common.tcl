# spare cells and their tie nets by cluster, spare_c<NN>_<role> and spare_c<NN>_low<part>
set spare_prefix spare_c
set spare_regexp "^${spare_prefix}(\\d{2,})_(\\S+)$"

proc spare_name {cluster role} {
  format "%s%02d_%s" $::spare_prefix $cluster $role
}

proc tie_net_name {cluster part} {
  format "%s%02d_low%d" $::spare_prefix $cluster $part
}

proc is_spare {name} {
  string match $::spare_prefix* [string map {\\ {}} $name]
}

proc is_tie_cell {name} {
  regexp "^$::spare_prefix\\d+_tie\\d*$" [string map {\\ {}} $name]
}

# the routed layout of the release before, with its parasitics at each corner, and its worst setup and hold
# The layout's own libraries replace those read before it, so any flavour's LEF that it lacks is read again.
proc read_start {} {
  read_db $::env(START_DB)
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::dbu [$::block getDbUnitsPerMicron]
  # a supply net without its special mark would be held and compared as a signal net, and its wiring left unjudged
  set supplies 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![$net isSpecial]} {
      error "supply net [$net getName] is not special in $::env(START_DB)"
    }
    incr supplies
  }
  if {$supplies == 0} {
    error "no supply nets in $::env(START_DB)"
  }
  foreach lef $::cell_lefs {
    if {[$::db findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(START_SPEF)
  }
  set start [list [sta::worst_slack -max] [sta::worst_slack -min]]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  return $start
}

# a net's wires as they stand, layer and box, to be compared after routing
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# The router takes the given nets alone. Every other net is marked special while it runs, so that its wiring stands as
# a fixed obstacle, because the router otherwise moves sound wires of other nets to make way. A net of two or more
# pins without wiring is recorded but left to the router, so that a start with an open net stops the stage.
proc hold_wiring {routed} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || $net in $routed} continue
    set shapes [wire_shapes $net]
    if {$shapes eq {}} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set held [$net getName] {}
      }
      continue
    }
    dict set held [$net getName] $shapes
    $net setSpecial
  }
  return $held
}

proc release_wiring {held} {
  foreach name [dict keys $held] {
    [$::block findNet $name] clearSpecial
  }
  set changed 0
  dict for {name shapes} $held {
    if {[wire_shapes [$::block findNet $name]] ne $shapes} {
      puts "net $name changed"
      incr changed
    }
  }
  if {$changed > 0} {
    error "$changed held nets changed in routing"
  }
}

# the saved layout, its netlist and parasitics read back at each corner, and the level's own reports
proc write_results {args} {
  save_stage final
  write_verilog $::build_dir/final.v
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/final.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build_dir/final.spef
  }
  report_stage final
  report_worst_slack -min -digits 3
  foreach report $args {
    $report
  }
  report_vt_share
}

# worst setup and hold against the start, within a loss and a gain in the timer's unit ({} for no bound)
proc compare_slack {start what loss gain} {
  foreach delay {max min} start_slack $start {
    set slack [sta::worst_slack -$delay]
    puts [format "eco: worst %s slack %.3f, start %.3f" $delay $slack $start_slack]
    if {($loss ne {} && $slack < $start_slack - $loss) || ($gain ne {} && $slack > $start_slack + $gain)} {
      error "$what ($delay slack $slack, start $start_slack)"
    }
  }
}
