# a copy of the chip-side constraints without their multicycle pairs
lassign $argv source target
set handle [open $source]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^set_multicycle_path }]
if {[llength $kept] == [llength $lines]} {
  error "no multicycle path in $source"
}
set handle [open $target w]
puts -nonewline $handle [join $kept \n]
close $handle
