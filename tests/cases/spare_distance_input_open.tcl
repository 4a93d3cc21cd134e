lassign $argv source target
if {$target eq {}} {
  error "usage: tclsh tests/cases/spare_distance_input_open.tcl source target"
}

# copy of a layout with the first spare input on the first tie net's first line taken off that net, as if a fix had
# left the pin unconnected
set input [open $source]
set output [open $target w]
set taken {}
set inside 0
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set inside 1
  } elseif {$inside && $taken eq {} && [regexp {^\s*- spare_c\d+_low\S*\s} $line]} {
    if {![regexp {\(\s*(spare_c\d+_(?!tie)\S+)\s+(\S+)\s*\)} $line whole cell pin]} {
      error "no spare input on the first line of the tie net: $line"
    }
    set at [string first $whole $line]
    set line [string replace $line $at [expr {$at + [string length $whole] - 1}] {}]
    set taken $cell/$pin
  }
  puts $output $line
}
close $input
close $output
if {$taken eq {}} {
  error "no tie net in $source"
}
puts "took $taken off its tie net in $target"
