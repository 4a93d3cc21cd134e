lassign $argv source target pin

# copy of a view without the group of one pin
set handle [open $source]
set lines [split [read $handle] \n]
close $handle
set indent ""
set dropped 0
set out {}
foreach line $lines {
  if {$indent eq "" && [regexp {^(\s*)pin\("([^"]*)"\)\s*\{$} $line -> lead name] && $name eq $pin} {
    set indent $lead
    incr dropped
    continue
  }
  if {$indent ne ""} {
    if {$line eq "$indent\}"} {
      set indent ""
    }
    continue
  }
  lappend out $line
}
if {$dropped != 1 || $indent ne ""} {
  error "no complete pin group $pin in $source"
}
set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
puts "dropped the $pin pin group, [expr {[llength $lines] - [llength $out]}] lines"
