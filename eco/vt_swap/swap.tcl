source [file dirname [info script]]/../common.tcl

# the next flavour up, by master name
set slower {SL L L R}
proc twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return {}
  }
  return $stem[dict get $::slower $flavour]
}

# clock network, traced back from every clock pin through buffers, gates, muxes and dividers, by the timer's names
# A register or clock gate on the way is followed through its clock pin alone, so that logic on enables stays data.
proc clock_network {} {
  set network {}
  set nets {}
  foreach inst [$::block getInsts] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal]} continue
      set clock_pin [expr {[[$term getMTerm] getSigType] eq "CLOCK"}]
      set block_pin [expr {[[$inst getMaster] isBlock] && ([$net getSigType] eq "CLOCK"
        || [regexp -nocase {^clk} [[$term getMTerm] getName]])}]
      if {$clock_pin || $block_pin} {
        lappend nets $net
      }
    }
  }
  while {$nets ne {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} continue
      set inst [$term getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $network $name] || [[$inst getMaster] isBlock]} continue
      dict set network $name 1
      set clock_terms [lmap input [$inst getITerms] {
        expr {[[$input getMTerm] getSigType] eq "CLOCK" ? $input : [continue]}
      }]
      if {$clock_terms eq {}} {
        set clock_terms [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
      }
      foreach input $clock_terms {
        if {[$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  if {[dict size $network] < 10} {
    error "clock network traced to [dict size $network] cells, too few to be the tree"
  }

  # A cell that loads a clock net at a data pin, such as a divider's feedback, sets that net's delay too.
  foreach name [dict keys $network] {
    foreach term [[$::block findInst $name] getITerms] {
      if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} {
          dict set network [string map {\\ {}} [[$load getInst] getName]] 1
        }
      }
    }
  }
  return $network
}

# buffers and inverters that spread a static control input
# Case analysis holds these nets, so the timer gives them no transition, but the slew limit still applies to them.
proc static_trees {ports} {
  set cells {}
  set nets [lmap port $ports { [$::block findBTerm $port] getNet }]
  while {$nets ne {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $cells $name]} continue
      dict set cells $name 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# cells that may take a slower flavour: logic cells and registers with a twin in both views, held cells aside
proc swap_candidates {clock_cells} {
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $clock_cells $name]} continue
    set master [get_property $inst ref_name]
    set target [twin $master]
    if {$target eq {}} continue
    set odb_master [[$::block findInst $name] getMaster]
    if {[$odb_master getType] ne "CORE"} continue
    if {[$::db findMaster $target] eq "NULL" || [get_lib_cells -quiet */$target] eq {}} {
      error "$master has no $target in the views"
    }
    set kind [expr {[lsearch -exact [lmap term [$odb_master getMTerms] { $term getSigType }] CLOCK] >= 0 ? "register" : "logic"}]
    dict set candidates $name [list $inst [get_pins -of_objects $inst] $kind]
  }
  return $candidates
}

# worst setup slack of the paths through a cell, in seconds; clock pins aside
proc cell_slack {pins} {
  set worst 1e6
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne {} && $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst * 1e-12}]
}

# endpoints under the guard band, by kind of check, with their slack
proc endpoints_under {delay guard} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$guard * 1e12}] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack $path_end]
    }
  }
  return $found
}

# An endpoint keeps the guard band, or its start slack where that was already below it, to within 0.05 ps.
# A slower register has less clock pin load, so its leaf and the leaves near it move by tenths of a picosecond. An
# endpoint under the guard band may therefore lose up to 0.5 ps while it stays 0.5 ps clear of the level's start worst.
proc violations {delay guard floors} {
  set violations {}
  set worst [expr {[dict get $::start_worst $delay] * 1e-12}]
  dict for {pin entry} [endpoints_under $delay $guard] {
    lassign $entry slack path_end
    set floor [expr {[dict exists $floors $pin] ? [dict get $floors $pin] : $guard}]
    set limit [expr {min($floor - 5e-14, max($floor - 5e-13, $worst + 5e-13))}]
    if {$slack < $limit} {
      lappend violations [list $delay [expr {$floor - $slack}] $path_end]
    }
  }
  return $violations
}

# A swap drops the parasitics of the cell's nets, and the wires stay as they are, so the start's are read again.
proc annotate {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(START_SPEF)
  }
}

proc swap {name master} {
  replace_cell [lindex [dict get $::candidates $name] 0] [get_lib_cells */$master]
}

# the cells on the clock net of a register, by the timer's names, which carry no escapes
proc leaf_registers {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set names {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      lappend names [string map {\\ {}} [[$load getInst] getName]]
    }
  }
  return $names
}

# Each violating path takes back the swaps of this round on it, the slowest cells first, until about a third more than
# its deficit is regained. From the fourth pass the swapped loads of its nets and the registers on the leaves of its
# ends go back too, and from the seventh the whole fan-in of its end. What goes back stays.
proc take_back {violations round everything} {
  set count 0
  foreach violation $violations {
    lassign $violation delay deficit path_end
    set delays {}
    set loads {}
    set previous {}
    foreach point [$path_end points] {
      set pin [$point pin]
      set inst [get_cells -quiet -of_objects $pin]
      set name [expr {$inst eq {} ? {} : [get_full_name $inst]}]
      if {$previous ne {} && $name ne {} && [lindex $previous 0] eq $name && [dict exists $round $name]} {
        dict set delays $name [expr {abs([$point arrival] - [lindex $previous 1])}]
      }
      set previous [list $name [$point arrival]]
      if {$inst ne {} && [get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          set load_name [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $round $load_name]} {
            dict set loads $load_name 1
          }
        }
      }
    }
    # A slower register at the end needs more setup, and is the only swap that can cost hold.
    set end [get_full_name [get_cells -of_objects [$path_end pin]]]
    if {$delay eq "min"} {
      set delays {}
    }
    if {[dict exists $round $end] && [dict exists $::swapped $end]} {
      set delays [dict merge [list $end 1.0] $delays]
    }
    set regained 0.0
    foreach {name cell_delay} [lsort -stride 2 -index 1 -real -decreasing $delays] {
      if {$regained > 1.33 * $deficit} break
      if {![dict exists $::swapped $name]} continue
      swap $name [dict get $::swapped $name]
      dict unset ::swapped $name
      dict set ::kept $name 1
      set regained [expr {$regained + 0.25 * $cell_delay}]
      incr count
    }
    # A slower flop has less clock pin load, so its leaf's clock comes earlier at every register on the leaf.
    set leaves {}
    if {$everything} {
      set first [get_cells -quiet -of_objects [[lindex [$path_end points] 0] pin]]
      foreach inst [concat [get_cells -of_objects [$path_end pin]] $first] {
        foreach name [leaf_registers [get_full_name $inst]] {
          dict set leaves $name 1
        }
      }
    }
    # past that, the whole fan-in of the endpoint goes back
    if {$everything > 1} {
      foreach inst [get_fanin -to [$path_end pin] -only_cells] {
        set name [get_full_name $inst]
        if {[dict exists $round $name]} {
          dict set loads $name 1
        }
      }
    }
    if {$delays eq {} || $everything} {
      foreach name [concat [dict keys $delays] [dict keys $loads] [dict keys $leaves]] {
        if {![dict exists $round $name] || ![dict exists $::swapped $name]} continue
        swap $name [dict get $::swapped $name]
        dict unset ::swapped $name
        dict set ::kept $name 1
        incr count
      }
    }
  }
  return $count
}

# one round: every cell with the threshold's slack moves up a flavour, then paths under their floor take swaps back
proc swap_round {flavour threshold kind} {
  set round {}
  dict for {name entry} $::candidates {
    if {[dict exists $::kept $name] || [lindex $entry 2] ne $kind} continue
    set master [get_property [lindex $entry 0] ref_name]
    if {![string match *_$flavour $master]} continue
    if {[cell_slack [lindex $entry 1]] < $threshold} continue
    dict set round $name $master
  }
  dict for {name master} $round {
    swap $name [twin $master]
    dict set ::swapped $name $master
  }
  annotate
  set taken 0
  for {set pass 1} {1} {incr pass} {
    set violations [concat [violations max $::setup_guard $::setup_floors] [violations min $::hold_guard $::hold_floors]]
    if {$violations eq {}} break
    if {$pass > 12} {
      foreach violation [lrange [lsort -index 1 -real -decreasing $violations] 0 4] {
        lassign $violation delay deficit path_end
        puts [format "under its floor: %s %s by %.2f ps" $delay [get_full_name [$path_end pin]] [expr {$deficit * 1e12}]]
      }
      if {$pass > 13} {
        error "round $flavour [format %.0f [expr {$threshold * 1e12}]] ps: [llength $violations] paths under their floor"
      }

      # the whole round goes back
      dict for {name master} $round {
        if {[dict exists $::swapped $name]} {
          swap $name $master
          dict unset ::swapped $name
          dict set ::kept $name 1
          incr taken
        }
      }
      annotate
      continue
    }
    incr taken [take_back $violations $round [expr {($pass > 3) + ($pass > 6)}]]
    annotate
  }
  puts [format "round %s %s %3.0f ps: %5d swapped, %4d taken back in %d passes, worst setup %.2f ps, hold %.2f ps" \
    $kind $flavour [expr {$threshold * 1e12}] [dict size $round] $taken $pass \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# cells by flavour, taps and fill aside
proc report_flavours {label} {
  set counts {L 0 SL 0 R 0}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  puts "flavours $label: slvt [dict get $counts SL], lvt [dict get $counts L], rvt [dict get $counts R]"
}

# master of every cell, to count the flavour changes
proc masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc flavour {master} {
  expr {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] ? $flavour : {}}
}

# cells whose flavour differs from the start, by change, taps and fill included
proc report_flavour_changes {start} {
  set counts {SL>L 0 SL>R 0 L>R 0 other 0}
  foreach inst [$::block getInsts] {
    set from [flavour [dict get $start [$inst getName]]]
    set to [flavour [[$inst getMaster] getName]]
    if {$from eq $to} continue
    dict incr counts [expr {[dict exists $counts $from>$to] ? "$from>$to" : "other"}]
  }
  puts [format "flavours changed: slvt to lvt %d, slvt to rvt %d, lvt to rvt %d, other %d, total %d" \
    {*}[dict values $counts] [tcl::mathop::+ {*}[dict values $counts]]]
}

# placement of every cell, to prove that nothing moved
proc placement {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# the electrical limits' misses, which a weaker driver could raise
proc electrical_misses {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# the whole swap: logic from slvt to lvt, then registers from lvt to rvt, then logic from lvt to rvt, each in rounds
# of falling slack
proc swap_flavours {setup_thresholds register_thresholds} {
  set ::clock_cells [clock_network]
  puts "clock network: [dict size $::clock_cells] cells kept as they are"
  set held $::clock_cells
  if {[info exists ::held_cells]} {
    set held [dict merge $held $::held_cells]
    puts "held by the level: [dict size $::held_cells] cells"
  }
  set ::candidates [swap_candidates $held]
  if {[dict size $::candidates] == 0} {
    error "no cell can take a slower flavour"
  }
  puts "candidates: [dict size $::candidates] cells"

  set ::start_worst [dict create max [sta::worst_slack -max] min [sta::worst_slack -min]]
  set ::setup_floors [dict map {pin entry} [endpoints_under max $::setup_guard] { lindex $entry 0 }]
  set ::hold_floors [dict map {pin entry} [endpoints_under min $::hold_guard] { lindex $entry 0 }]
  puts "endpoints under the guard band at the start: setup [dict size $::setup_floors], hold [dict size $::hold_floors]"
  set misses [electrical_misses]
  set places [placement]
  set masters [masters]
  set ::swapped {}
  set ::kept {}

  # Slack goes first where a swap saves most: an slvt cell leaks about ten times an lvt one, and a register about
  # three times a logic cell.
  foreach threshold $setup_thresholds {
    swap_round SL [expr {$threshold * 1e-12}] logic
  }
  foreach threshold $register_thresholds {
    swap_round L [expr {$threshold * 1e-12}] register
  }
  foreach threshold $setup_thresholds {
    swap_round L [expr {$threshold * 1e-12}] logic
  }

  # A cell taken back for the sake of a path that other take-backs then relieved gets a second chance.
  set ::kept {}
  foreach flavour {SL L} {
    foreach threshold $setup_thresholds {
      swap_round $flavour [expr {$threshold * 1e-12}] logic
    }
  }

  if {[electrical_misses] ne $misses} {
    error "slew, capacitance and fanout misses went from $misses to [electrical_misses]"
  }
  if {[placement] ne $places} {
    error "a cell moved or was added"
  }
  # a cell swapped twice and taken back once keeps the middle flavour and leaves ::swapped
  puts "swapped: [dict size $::swapped] cells whose last swap stands, [dict size $::kept] taken back in the second chance"
  report_flavour_changes $masters
}

# the start with its flavour counts and power
proc read_swap_start {} {
  set start [read_start]
  report_flavours before
  report_power -corner slow
  return $start
}

# cells on the paths from a level's data inputs and to its outputs, and the static control trees
proc pin_path_cells {non_data} {
  set data_inputs [lmap port [get_ports -filter "direction == input"] {
    expr {[get_full_name $port] in $non_data ? [continue] : $port}
  }]
  set cells {}
  foreach cell [concat [get_fanout -from $data_inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set cells [get_full_name $cell] 1
  }
  dict merge $cells [static_trees {scan_en scan_mode}]
}

# the swapped layout, its netlist and parasitics, the level's own reports, and no margin given away against the start
proc finish_swap {start args} {
  report_flavours after
  report_power -corner slow

  connect_supplies
  check_placement -verbose
  write_results {*}$args
  compare_slack $start "the swap lost timing" 1e-3 {}
}
