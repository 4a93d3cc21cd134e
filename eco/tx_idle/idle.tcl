source [file dirname [info script]]/../common.tcl

# the changed registers by name and bit, as the timer and the database name them
proc find_registers {pattern bits} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^[string map {. \\.} $pattern]\\\[(\\d+)\\\]" $name -> bit] && $bit in $bits} {
      dict set found $bit $inst
    }
  }
  foreach bit $bits {
    if {![dict exists $found $bit]} {
      error "register $pattern\[$bit\] not found"
    }
  }
  lmap bit $bits { dict get $found $bit }
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  $term getNet
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# every net of a buffer and inverter tree with its polarity against the given net, 0 alike and 1 inverted
proc polarity_tree {net} {
  set root $net
  set polarity 0
  while {1} {
    set term [driver $root]
    if {$term eq "NULL" || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} break
    if {[string match INV* [[[$term getInst] getMaster] getName]]} {
      set polarity [expr {1 - $polarity}]
    }
    set root [pin_net [$term getInst] A]
  }
  set tree {}
  set pending [list $root $polarity]
  while {$pending ne {}} {
    set pending [lassign $pending net polarity]
    dict set tree $net $polarity
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
    }
  }
  return $tree
}

# the net of a polarity in a tree whose nearest pin lies nearest to a point
proc nearest_net {tree polarity point} {
  set best {}
  dict for {net net_polarity} $tree {
    if {$net_polarity != $polarity} continue
    foreach term [$net getITerms] {
      set gap [distance $point [centre [$term getInst]]]
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  if {$best eq {}} {
    error "no net of polarity $polarity in the tree"
  }
  return $best
}

# Spare gates by the function they serve, with the input pins that take the design nets. The others stay tied low,
# so that an OAI21 with A2 low and an AOI22 with B1 and B2 low are NAND gates. A NOR2 with both inputs on one net
# serves as an inverter.
set spare_functions {
  inverter {INVx1_ASAP7_75t_L {A} INVx3_ASAP7_75t_L {A} NOR2x1_ASAP7_75t_L {A B}}
  nand {NAND2x1_ASAP7_75t_L {A B} OAI21x1_ASAP7_75t_L {A1 B} AOI22x1_ASAP7_75t_L {A1 A2}}
}

# the free spare of a function nearest to a point, within the distance
proc take_spare {function point limit label} {
  set masters [dict get $::spare_functions $function]
  set best {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![is_spare $name] || [is_tie_cell $name] || $name in $::used} continue
    if {![dict exists $masters [[$inst getMaster] getName]]} continue
    set gap [distance $point [centre $inst]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  if {$best eq {} || [lindex $best 1] > $limit} {
    error "no free $function spare within $limit um of $label"
  }
  lassign $best inst gap
  lappend ::used [$inst getName]
  $inst setDoNotTouch 0
  puts [format "spare: %s %s for %s at %.2f um" [$inst getName] [[$inst getMaster] getName] $label $gap]
  return $inst
}

# a pin from its net to another, with both nets among the nets to route
proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}

proc spare_inputs {inst} {
  set master [[$inst getMaster] getName]
  foreach {function masters} $::spare_functions {
    if {[dict exists $masters $master]} {
      return [dict get $masters $master]
    }
  }
  error "[$inst getName] is no spare gate of a known function"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

# routed length of a net's wires in microns
proc wire_length {net} {
  set length 0
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} continue
    lassign $shape layer x0 y0 x1 y1
    set length [expr {$length + max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
  }
  expr {$length / double($::dbu)}
}

# setup and hold slack at a register's data pin at each corner
proc data_slack {inst} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/D]
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
      lappend slacks [expr {$path eq {} ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
  return $slacks
}

proc report_slack {label registers} {
  foreach inst $registers {
    puts "slack $label [string map {\\ {}} [$inst getName]] [join $::env(CORNERS) /] setup/hold: [data_slack $inst]"
  }
}
