lassign $argv source spare_map target role
if {$role eq {}} {
  set role *
}
source [file join [file dirname [info script]] .. .. eco common.tcl]

# the cluster that most registers are nearest to, from the spare map of the source
set handle [open $spare_map]
set cluster {}
set most -1
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d{2,})\s+(?:[0-9.]+\s+){4}\d+\s+(\d+)\s} $line -> number registers] && $registers > $most} {
    set cluster $number
    set most $registers
  }
}
close $handle
if {$cluster eq {}} {
  error "no cluster rows in $spare_map"
}

# copy of the layout without the cluster's cells of the role, in a proc to keep a million lines quick
# Nets keep their pins on the removed cells, which the distance check never reads.
proc copy_without {source target cluster role} {
  set input [open $source]
  set output [open $target w]
  set section {}
  set removed 0
  set skipping 0
  set inside 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line] && [scan $line "COMPONENTS %d ;" declared] == 1} {
        set inside 1
        continue
      }
      puts $output $line
      continue
    }
    if {[string trim $line] eq "END COMPONENTS"} {
      puts $output "COMPONENTS [expr {$declared - $removed}] ;"
      puts $output [join $section \n]
      puts $output $line
      set inside 0
      continue
    }
    if {[string match "- $::spare_prefix${cluster}_$role *" [string trim $line]]} {
      incr removed
      set skipping 1
    }
    if {!$skipping} {
      lappend section $line
    }
    if {[string match *\; [string trim $line]]} {
      set skipping 0
    }
  }
  close $input
  close $output
  return $removed
}

set removed [copy_without $source $target $cluster $role]
if {!$removed} {
  error "no component $spare_prefix${cluster}_$role in $source"
}
puts "removed $removed cells $spare_prefix${cluster}_$role of cluster $cluster, nearest to $most registers"
