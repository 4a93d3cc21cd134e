lassign $argv source target fault
if {$fault ni {cut missing}} {
  error "usage: tclsh tests/cases/spare_distance_used_cut.tcl source target cut|missing"
}

# copy of the layout with its NETS section cut off inside a net halfway through, or left out whole
# The cut copy ends there, as a layout written by a run that stopped would.
proc copy_nets {source target fault} {
  set input [open $source]
  set output [open $target w]
  set declared {}
  set listed 0
  set inside 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      if {[string match "NETS *" $line] && [scan $line "NETS %d ;" declared] == 1} {
        set inside 1
        if {$fault eq "missing"} continue
      }
      puts $output $line
      continue
    }
    if {[string trim $line] eq "END NETS"} {
      set inside 0
      continue
    }
    if {[string match "- *" [string trimleft $line]]} {
      incr listed
    }
    if {$fault eq "missing"} continue
    puts $output $line
    if {$listed > $declared / 2} break
  }
  close $input
  close $output
  if {$declared eq {}} {
    error "no NETS section in $source"
  }
  list $declared $listed
}

lassign [copy_nets $source $target $fault] declared listed
if {$fault eq "cut"} {
  puts "cut $target inside net $listed of $declared"
} else {
  puts "left the $declared nets out of $target"
}
