lassign $argv kind dir

proc read_record {name} {
  set path $::dir/$name
  if {![file exists $path]} {
    error "missing record $path"
  }
  set text [read [set file [open $path]]][close $file]
  set lines [split [string trimright $text \n] \n]
  if {$lines eq {}} {
    error "empty record $path"
  }
  return $lines
}

proc fail {message} {
  puts stderr "fail: $message"
  exit 1
}

proc unparsed {name line} {
  error "unparsed line in $name: $line"
}

# a simple reStructuredText table, the first row its heading
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set text $rule\n
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    append text [string trimright [join $cells "  "]]\n
    if {$first} {
      append text $rule\n
      set first 0
    }
  }
  append text $rule\n
}

proc write_rst {name title body} {
  set file [open $::dir/$name w]
  puts $file $title
  puts $file [string repeat = [string length $title]]
  puts $file ""
  puts -nonewline $file $body
  close $file
  puts "wrote $::dir/$name"
}

set corners {SS FF}

switch $kind {
  flat_timing {
    set rows [list {mode corner "worst setup (ps)" "worst hold (ps)" "register setup (ps)" "register hold (ps)"}]
    set failures 0
    foreach mode {func shift} {
      foreach corner $corners {
        set name flat_timing.$mode.$corner.txt
        set values {}
        foreach line [read_record $name] {
          if {[regexp {^scope (.+)$} $line -> scope]} continue
          if {![regexp {^(setup|hold|register setup|register hold) (-?[0-9.]+)$} $line -> key value]} {
            unparsed $name $line
          }
          dict set values $key $value
        }
        if {[dict size $values] != 4} {
          error "incomplete record $name"
        }
        lappend rows [list $mode $corner {*}[dict values $values]]
        if {[dict get $values setup] < 0 || [dict get $values hold] < 0} {
          incr failures
        }
      }
    }
    set body "Timing of $scope from the routed netlists and extracted parasitics, one corner a session, with\npropagated clocks and the 5% derates of the constraints. Register figures leave out paths from and to ports.\n\n"
    append body [table $rows]
    write_rst flat_timing.rst "Flat timing" $body
    if {$failures} {
      fail "$failures mode and corner pairs with negative slack"
    }
  }

  cross_clock {
    set pairs {}
    set exceptions {}
    set failures {}
    foreach corner $corners {
      set name cross_clock.$corner.txt
      foreach line [read_record $name] {
        if {[regexp {^scope (.+)$} $line -> scope]} {
        } elseif {[regexp {^exception (.+)$} $line -> exception]} {
          dict set exceptions $exception 1
        } elseif {[regexp {^pair (\S+) (\S+) (\d+) (\S+) (\d+) (\S+)$} $line -> from to setups setup holds hold]} {
          dict set pairs [list $from $to] $corner [list $setups $setup $holds $hold]
        } elseif {[regexp {^fail (.+)$} $line -> failure]} {
          lappend failures "$corner: $failure"
        } else {
          unparsed $name $line
        }
      }
    }
    set rows [list {launch capture endpoints "setup SS (ps)" "hold SS (ps)" "setup FF (ps)" "hold FF (ps)"}]
    dict for {pair values} $pairs {
      foreach corner $corners {
        if {![dict exists $values $corner]} {
          error "pair $pair missing at $corner"
        }
      }
      lassign [dict get $values SS] setups setup_slow holds hold_slow
      lassign [dict get $values FF] - setup_fast - hold_fast
      lappend rows [list {*}$pair $setups $setup_slow $hold_slow $setup_fast $hold_fast]
    }
    if {[dict size $pairs] != 9} {
      error "expected nine clock pairs, found [dict size $pairs]"
    }
    set body "Paths among the functional clocks of $scope in the func mode. Every pair is timed, and no clock group\nor false path lies between the clocks. Endpoints are counted on the worst path into each, ports included.\n\n"
    append body [table $rows]
    if {[dict size $exceptions]} {
      append body "\nThe timer holds these exceptions, none of them between clocks:\n\n"
      foreach exception [dict keys $exceptions] {
        append body "- ``$exception``\n"
      }
    }
    write_rst cross_clock.rst "Cross-clock paths" $body
    if {$failures ne {}} {
      fail [join $failures "\nfail: "]
    }
  }

  insertion {
    set sinks {}
    set exchanges {}
    set failures {}
    set notes {}
    foreach corner $corners {
      set name insertion.$corner.txt
      foreach line [read_record $name] {
        if {[regexp {^scope (.+)$} $line -> scope]} {
        } elseif {[regexp {^left out (.+)$} $line -> note]} {
          dict set notes $note 1
        } elseif {[regexp {^sinks (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> group clock count low mean high skew limit]} {
          dict set sinks [list $group $clock] $corner [list $count $mean $high $skew $limit]
        } elseif {[regexp {^exchange (\S+) (\d+) (\S+) ?(.*)$} $line -> label count worst where]} {
          dict set exchanges $label $corner [list $count $worst]
        } elseif {[regexp {^fail (.+)$} $line -> failure]} {
          lappend failures "$corner: $failure"
        } else {
          unparsed $name $line
        }
      }
    }
    if {![dict size $sinks]} {
      error "no clock sinks recorded"
    }
    set rows [list {group clock sinks "mean SS" "max SS" "skew SS" "mean FF" "max FF" "skew FF" limit}]
    dict for {key values} $sinks {
      lassign [dict get $values SS] count mean_slow high_slow skew_slow limit
      lassign [dict get $values FF] - mean_fast high_fast skew_fast
      lappend rows [list {*}$key $count $mean_slow $high_slow $skew_slow $mean_fast $high_fast $skew_fast $limit]
    }
    set body "Clock arrival $scope, late, in ps. Skew is the spread of the late arrivals. Limits are 590 ps to\nclk_core flops and 700 ps to divided-clock flops, with 80 ps of skew within a partition. Left out are [join [dict keys $notes] {, }].\n\n"
    append body [table $rows]
    set rows [list {"launch to capture" "paths SS" "skew SS (ps)" "paths FF" "skew FF (ps)"}]
    dict for {label values} $exchanges {
      lassign [dict get $values SS] count_slow worst_slow
      lassign [dict get $values FF] count_fast worst_fast
      lappend rows [list [string map {- " to "} $label] $count_slow $worst_slow $count_fast $worst_fast]
    }
    append body "\nSkew between flops that exchange data, on the worst path into each endpoint, against 100 ps:\n\n"
    append body [table $rows]
    write_rst insertion.rst "Insertion and skew" $body
    if {$failures ne {}} {
      fail [join $failures "\nfail: "]
    }
  }

  default {
    error "unknown report $kind"
  }
}
