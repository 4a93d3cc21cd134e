source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl

# the swapped layout as the swap's timer read it, both corners and one set of parasitics
if {[info exists partition]} {
  foreach name $::env(CORNERS) {
    read_liberty -corner $name $::env(PORT_DIR)/${partition}_$name.lib
  }
}
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach name $::env(CORNERS) {
  read_spef -corner $name $::env(LAYOUT_DIR)/final.spef
}

# the sign-off's worst slack at every endpoint of one mode and corner, in ps
proc signoff_slacks {file delay} {
  if {![file readable $file]} {
    error "no sign-off endpoint table $file"
  }
  set handle [open $file]
  set slacks {}
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay} continue
    lassign $fields - - check - slack pin
    if {![string is double -strict $slack] || $pin eq ""} {
      error "$file: unread slack line: $line"
    }
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  close $handle
  if {[dict size $slacks] == 0} {
    error "$file holds no $delay slack"
  }
  return $slacks
}

# this timer's slack at every endpoint, in ps
proc timer_slacks {delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -format end \
      -digits 3
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(.*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
}

# every endpoint in both timers
# A positive difference is this timer reading more slack than the sign-off, which the guard band must cover.
set mode $::env(MODE)
set table [open $build_dir/guard_$mode.tsv w]
foreach {check delay} {setup max hold min} {
  foreach {signoff_corner corner} {SS slow FF fast} {
    set reference [signoff_slacks $::env(SIGNOFF_DIR)/timing/$mode/$signoff_corner/sta.tsv $delay]
    set timer [timer_slacks $delay $corner]
    set differences {}
    dict for {pin signoff_slack} $reference {
      if {![dict exists $timer $pin]} {
        error "$check $signoff_corner: endpoint $pin has no path in this timer"
      }
      set slack [dict get $timer $pin]
      set difference [expr {$slack - $signoff_slack}]
      puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $check $signoff_corner $signoff_slack $slack $difference $pin]
      lappend differences [list $difference $pin $signoff_slack $slack]
    }
    # near the guard band (under twice it), under 100 ps, and in all
    set widest {}
    foreach limit {30 100 1e9} {
      set within [lmap entry $differences { expr {[lindex $entry 3] < $limit ? [lindex $entry 0] : [continue]} }]
      if {$within eq {}} {
        lappend widest "no endpoint"
      } else {
        lappend widest [format "%+.3f ps" [tcl::mathfunc::max {*}$within]]
      }
    }
    puts [format "guard: %s %s %s, %d endpoints, this timer less the sign-off at most %s where it reads under 30 ps, %s under 100 ps, %s in all" \
      $mode $check $signoff_corner [llength $differences] {*}$widest]
  }
}
close $table
