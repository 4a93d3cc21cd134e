source flow/common.tcl
source flow/aec_port/setup.tcl
source eco/tx_idle/idle.tcl

# release 1.4 partition, routed and signed off
set start [read_start]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name not found"
  }
  return $inst
}

set quarter [find_register {u_clocks.reset_quarter$_DFFE_PP_}]
set reset [find_register {u_clocks.reset$_DFF_P_}]
lassign [find_registers u_clocks.edge_phase {2 3}] phase2 phase3
report_slack before [list $quarter]

# Release 1.4 loads the quarter reset through an AO32 of (q, !phase2, !phase2) and (phase2, reset), with q, phase2 and
# reset taken from inverters on the registers' QN trees.
set quarter_tree [polarity_tree [pin_net $quarter QN]]
set reset_tree [polarity_tree [pin_net $reset QN]]
set phase2_tree [polarity_tree [pin_net $phase2 QN]]
set phase3_tree [polarity_tree [pin_net $phase3 QN]]

proc has_polarity {tree net polarity} {
  expr {[dict exists $tree $net] && [dict get $tree $net] == $polarity}
}

set gate [[driver [pin_net $quarter D]] getInst]
set inputs [dict create]
foreach pin {A1 A2 A3 B1 B2} {
  dict set inputs $pin [pin_net $gate $pin]
}
if {[has_polarity $phase2_tree [dict get $inputs B1] 1]} {
  lassign {B1 B2} phase_pin reset_pin
} else {
  lassign {B2 B1} phase_pin reset_pin
}
if {![string match AO32* [[$gate getMaster] getName]]
    || ![has_polarity $quarter_tree [dict get $inputs A1] 1]
    || ![has_polarity $phase2_tree [dict get $inputs A2] 0]
    || ![has_polarity $phase2_tree [dict get $inputs A3] 0]
    || ![has_polarity $phase2_tree [dict get $inputs $phase_pin] 1]
    || ![has_polarity $reset_tree [dict get $inputs $reset_pin] 1]} {
  error "[$quarter getName] is not loaded by an AO32 of (q, !phase2, !phase2) and (phase2, reset)"
}
puts "gate: [$gate getName] [[$gate getMaster] getName], phase2 on $phase_pin, reset on $reset_pin"

# the distance derived for release 1.3
set limit $::env(QUARTER_DISTANCE)
set used {}
set touched {}

# registers by master, as the spare-distance check counts them
set registers {}
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} continue
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend registers [centre $inst]
  }
}

# free spares of a master: output open and not taken here
proc free_spares {master} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![is_spare $name] || [is_tie_cell $name] || $name in $::used} continue
    if {[[$inst getMaster] getName] ne $master || [[$inst findITerm Y] getNet] ne "NULL"} continue
    lappend found $inst
  }
  return $found
}

# registers further than the limit from every given spare
proc uncovered {spares limit} {
  set points [lmap inst $spares { centre $inst }]
  set count 0
  foreach register $::registers {
    set best Inf
    foreach point $points {
      set best [expr {min($best, [distance $register $point])}]
    }
    if {$best > $limit} {
      incr count
    }
  }
  return $count
}

# Release 1.4 left some registers beyond the limit from a free AOI22 or OAI21. Of the free spares of a function within
# the limit of the gate, the nearest is taken that leaves no further register beyond the limit from a free spare of its
# own kind, so that the change takes nothing from the coverage of later changes.
proc take_covered {function point limit label} {
  set near {}
  set candidates {}
  dict for {master pins} [dict get $::spare_functions $function] {
    set spares [free_spares $master]
    set before [uncovered $spares $limit]
    foreach inst $spares {
      set gap [distance $point [centre $inst]]
      if {$gap > $limit} continue
      set added [expr {[uncovered [lsearch -all -inline -not -exact $spares $inst] $limit] - $before}]
      lappend near "[$inst getName] $added"
      if {$added == 0} {
        lappend candidates [list $inst $gap]
      }
    }
  }
  if {$near eq {}} {
    error "no free $function spare within $limit um of $label"
  }
  if {$candidates eq {}} {
    error "each free $function spare within $limit um of $label would leave more registers beyond $limit um of a\
      free spare of its kind: [join $near {, }]"
  }
  lassign [lindex [lsort -real -index 1 $candidates] 0] inst gap
  lappend ::used [$inst getName]
  $inst setDoNotTouch 0
  puts [format "spare: %s %s for %s at %.2f um" [$inst getName] [[$inst getMaster] getName] $label $gap]
  return $inst
}

# The select term (phase2, reset) becomes (phase2 | phase3, reset), so that an asserted reset also loads one edge before
# a quarter edge. A NAND2 of the two registers' QN gives the select.
set nand [take_covered nand [centre $gate] $limit [$gate getName]]
lassign [nearest_net $phase2_tree 0 [centre $nand]] phase2_inverted
lassign [nearest_net $phase3_tree 0 [centre $nand]] phase3_inverted
set select [new_net quarter_reset_select]
lassign [spare_inputs $nand] first second
move_pin $nand $first $phase2_inverted
move_pin $nand $second $phase3_inverted
move_pin $nand Y $select
move_pin $gate $phase_pin $select
puts "change: [$gate getName] $phase_pin = NAND([$phase2_inverted getName], [$phase3_inverted getName])"

# nets left without pins go, the rest is routed with every other net held
set routed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "removed: net $name"
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
}
set held [hold_wiring $routed]
global_route -congestion_report_file $build_dir/quarter.congestion.rpt
route_detailed $build_dir/quarter.drc.rpt
release_wiring $held
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire after routing"
  }
}
puts "routed: [llength $routed] nets, [dict size $held] other nets unchanged"

tee -variable output "detailed_route -check_only -output_drc $build_dir/quarter.check.rpt"
if {![regexp {Number of violations = (\d+)} $output -> count]} {
  error "the rule check printed no count"
}
if {$count > 0} {
  error "$count rule violations left after routing"
}

foreach net $routed {
  puts [format "wire: %s %.2f um" [$net getName] [wire_length $net]]
}

check_placement -verbose
write_results report_insertion
report_slack after [list $quarter]

# no worst setup or hold below the start's by more than 0.1 ps
compare_slack $start "the change lost timing" 0.1 {}
