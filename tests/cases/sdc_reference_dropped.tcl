lassign $argv source target

# copy of standalone constraints with every reference pin dropped, so that port delays count from the clock edge
set handle [open $source]
set text [read $handle]
close $handle
set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
if {$count == 0} {
  error "no reference pin in $source"
}
set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "dropped $count reference pins"
