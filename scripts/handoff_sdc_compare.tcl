set work_dir [lindex $argv 0]
set report [lindex $argv 1]
set sessions [lrange $argv 2 end]
if {$sessions eq "" || [llength $sessions] % 3} {
  error "name each session as level, mode and corner"
}

proc read_figures {file} {
  if {![file exists $file]} {
    error "no figures in $file"
  }
  set figures {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(setup|hold) (\S+) (none|-?[0-9.]+)$} $line -> check name value]} {
      error "unread line in $file: $line"
    }
    dict set figures "$check $name" $value
  }
  close $handle
  return $figures
}

# one row a figure, the project's constraints against the standalone ones, to 0.1 ps
set rows {}
set failures {}
foreach {level mode corner} $sessions {
  set project [read_figures $work_dir/slack.$level.$mode.$corner.project.txt]
  set standalone [read_figures $work_dir/slack.$level.$mode.$corner.standalone.txt]
  if {[lsort [dict keys $project]] ne [lsort [dict keys $standalone]]} {
    lappend failures "$level $mode $corner: the standalone constraints time other clocks or groups"
    continue
  }
  dict for {key value} $project {
    set other [dict get $standalone $key]
    set same [expr {$value eq $other || ($value ne "none" && $other ne "none" && abs($value - $other) < 0.05)}]
    set shown [lmap figure [list $value $other] { expr {$figure eq "none" ? "none" : [format %.1f $figure]} }]
    lappend rows [list $level $mode $corner {*}$key {*}$shown [expr {$same ? "same" : "differs"}]]
    if {!$same} {
      lappend failures "$level $mode $corner $key: [lindex $shown 0] ps with the project's constraints, [lindex $shown 1] ps standalone"
    }
  }
}

# register that each session's SDC procedure picked for the mean arrival
set picks {}
foreach {level mode corner} $sessions {
  set file $work_dir/references.$level.$mode.$corner.txt
  if {![file exists $file]} {
    error "no reference pins in $file"
  }
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line clock pin
    lappend picks [list $level $mode $clock $corner $pin]
  }
  close $handle
}

proc table {heading rows} {
  set widths [lmap column $heading { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule [string trimright [join [lmap width $widths cell $heading { format %-*s $width $cell }] "  "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
}

set slack_table [table {level mode corner check paths project standalone result} $rows]
set lines [list "Standalone constraints" "======================" "" \
  "Worst slack in ps with the project's constraints and with the standalone ones, one session a corner." "" \
  {*}$slack_table "" "Reference pins, the register nearest the mean clock arrival in each corner's session:" "" \
  {*}[table {level mode clock corner pin} $picks]]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $slack_table \n]

foreach failure $failures {
  puts "fail: $failure"
}
if {$failures ne {}} {
  exit 1
}
puts "standalone constraints: [llength $rows] figures equal to 0.1 ps"
