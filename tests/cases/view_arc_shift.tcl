lassign $argv source target pin
set shift 50

# copy of a view with the setup arc of one pin moved 50 ps later
set handle [open $source]
set lines [split [read $handle] \n]
close $handle
set state outside
set changed 0
set out {}
foreach line $lines {
  if {$state eq "outside" && [string first "pin(\"$pin\")" $line] >= 0} {
    set state pin
  } elseif {$state eq "pin" && [string first "timing_type : setup_rising;" $line] >= 0} {
    set state setup
  } elseif {$state eq "setup" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] { format %.2f [expr {$value + $shift}] }]
    set line $head[join $values ,]$tail
    incr changed
  } elseif {$state eq "setup" && [regexp {^      \}$} $line]} {
    set state done
  }
  lappend out $line
}
if {$changed == 0} {
  error "no setup arc of $pin in $source"
}
set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
puts "shifted $changed table rows of the $pin setup arc by $shift ps"
