lassign $argv before after report
set pins [lrange $argv 3 end]
if {$pins eq {}} {
  error "usage: changed_slack.tcl BEFORE AFTER REPORT PIN..."
}

# worst setup and hold slack of each pin in one sign-off timing folder, in ps
proc read_slacks {file pins} {
  if {![file readable $file]} {
    error "missing file $file"
  }
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields tag delay kind flag value endpoint
    if {$endpoint ni $pins || $kind ni {setup hold}} continue
    if {![string is double -strict $value]} {
      error "unparsed slack in $file: $line"
    }
    dict set slacks $endpoint $kind [expr {$value * 1000.0}]
  }
  close $channel
  foreach pin $pins {
    foreach kind {setup hold} {
      if {![dict exists $slacks $pin $kind]} {
        error "no $kind slack for $pin in $file"
      }
    }
  }
  return $slacks
}

set rows {}
set worst {setup 0.0 hold 0.0}
foreach mode {func shift} {
  set corners [lsort [lmap folder [glob -nocomplain -type d [file join $before timing $mode *]] { file tail $folder }]]
  if {$corners eq {}} {
    error "no timing folders of mode $mode in $before"
  }
  foreach corner $corners {
    set start [read_slacks [file join $before timing $mode $corner sta.tsv] $pins]
    set final [read_slacks [file join $after timing $mode $corner sta.tsv] $pins]
    foreach pin $pins {
      set row [list $pin $mode $corner]
      foreach kind {setup hold} {
        set old [dict get $start $pin $kind]
        set new [dict get $final $pin $kind]
        lappend row [format %.1f $old] [format %.1f $new] [format %+.1f [expr {$new - $old}]]
        dict set worst $kind [expr {min([dict get $worst $kind], $new - $old)}]
      }
      lappend rows $row
    }
  }
}

# table for the record
set heading {endpoint mode corner "setup before" "setup after" change "hold before" "hold after" change}
set widths [lmap title $heading { string length $title }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set lines [list $rule [join [lmap width $widths title $heading { format %-*s $width $title }] "  "] $rule]
foreach row $rows {
  lappend lines [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]
}
lappend lines $rule
set channel [open $report w]
puts $channel [join $lines \n]
close $channel

puts [format "changed slack: %d endpoints, %d modes and corners, largest setup loss %.1f ps, largest hold loss %.1f ps" \
  [llength $pins] [expr {[llength $rows] / [llength $pins]}] [expr {max(0.0, -[dict get $worst setup])}] \
  [expr {max(0.0, -[dict get $worst hold])}]]
