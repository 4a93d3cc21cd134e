# static drop of both levels per rail, from the sign-off's solved voltages
# usage: tclsh scripts/ir_share.tcl PORT_IR_DIR TOP_IR_DIR RECORD
lassign $argv port_dir top_dir record
# the sign-off solves the drop at the typical corner, 0.7 V
set supply 0.7
set limits {port 1.0 top 2.0 sum 3.0}

# worst drop on one rail, over every instance or over the instances that match a pattern
proc worst_drop {file net pattern} {
  if {![file readable $file]} {
    error "missing solved voltages: $file"
  }
  set handle [open $file]
  set header [gets $handle]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected header in $file: $header"
  }
  set worst 0.0
  set where ""
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "unparsed line in $file: $line"
    }
    lassign $fields instance terminal layer x y volts
    if {$pattern ne "" && ![regexp $pattern $instance]} continue
    incr count
    set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where $instance
    }
  }
  close $handle
  if {$count == 0} {
    error "no instance matches '$pattern' in $file"
  }
  list [expr {100.0 * $worst / $::supply}] $where
}

set lines {}
set failed 0
foreach net {VDD VSS} {
  lassign [worst_drop $port_dir/$net.voltage.csv $net ""] port port_where
  lassign [worst_drop $top_dir/$net.voltage.csv $net ""] top top_where
  lassign [worst_drop $top_dir/$net.voltage.csv $net {^u_port\d+$}] pins pins_where
  set sum [expr {$pins + $port}]
  set verdict pass
  if {$port > [dict get $limits port] || $top > [dict get $limits top] || $sum > [dict get $limits sum]} {
    set verdict fail
    set failed 1
  }
  set line [format "%s %s: partition %.2f%% (%s), top %.2f%% (%s), top at the partition pins %.2f%% (%s), sum %.2f%%" \
    $verdict $net $port $port_where $top $top_where $pins $pins_where $sum]
  puts $line
  lappend lines $line
}

set handle [open $record w]
puts $handle [join $lines \n]
close $handle
if {$failed} {
  error "static drop over its share"
}
