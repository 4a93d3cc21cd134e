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

# a reStructuredText list table, the first row its heading, for cells too long for a simple table
proc list_table {rows} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row $rows {
    set mark "*"
    foreach cell $row {
      append text "   $mark - $cell\n"
      set mark " "
    }
  }
  return $text
}

# reference pin of each clock's port budgets, from the records of one report
proc reference_rows {references} {
  set rows [list {mode corner clock "reference pin" "mean arrival (ps)"}]
  dict for {key pins} $references {
    foreach {clock entry} $pins {
      lassign $entry pin mean
      lappend rows [list {*}$key $clock "``$pin``" $mean]
    }
  }
  table $rows
}

set corners {SS FF}
set functional {clk_core clk_half clk_quarter}

switch $kind {
  flat_timing {
    set rows [list {mode corner "worst setup (ps)" "worst hold (ps)" "register setup (ps)" "register hold (ps)" \
      "port setup (ps)" "port hold (ps)"}]
    set keys {setup hold "register setup" "register hold" "port setup" "port hold"}
    set references {}
    set failures {}
    foreach mode {func shift} {
      foreach corner $corners {
        set name flat_timing.$mode.$corner.txt
        set values {}
        foreach line [read_record $name] {
          if {[regexp {^scope (.+)$} $line -> scope]} {
          } elseif {[regexp {^reference (\S+) (\S+) (-?[0-9.]+)$} $line -> clock pin mean]} {
            dict set references [list $mode $corner] $clock [list $pin $mean]
          } elseif {[regexp {^(setup|hold|register setup|register hold|port setup|port hold) (-?[0-9.]+)$} $line -> key value]} {
            dict set values $key $value
          } elseif {[regexp {^fail (.+)$} $line -> failure]} {
            lappend failures "$mode $corner: $failure"
          } else {
            unparsed $name $line
          }
        }
        if {[dict size $values] != [llength $keys] || ![dict exists $references [list $mode $corner]]} {
          error "incomplete record $name"
        }
        lappend rows [list $mode $corner {*}[lmap key $keys { dict get $values $key }]]
        if {[dict get $values setup] < 0 || [dict get $values hold] < 0} {
          lappend failures "$mode $corner: negative slack"
        }
      }
    }
    set body "Timing of $scope from the routed netlists and extracted parasitics, one corner a session, with\npropagated clocks and the 5% derates of the constraints. Register figures leave out paths from and to ports, and port\nfigures cover every path that starts or ends at a port.\n\n"
    append body [table $rows]
    if {[string match aec_top* $scope]} {
      append body "\nThe input and output delays refer to the register nearest the mean clock arrival at the top's own registers,\nwith the partitions' registers left out as the top's sign-off sees them through their timing views:\n\n"
    } else {
      append body "\nThe input and output delays refer to the register nearest the mean clock arrival:\n\n"
    }
    append body [reference_rows $references]
    if {$failures ne {}} {
      append body "\nFailures:\n\n"
      foreach failure $failures {
        append body "- $failure\n"
      }
    }
    write_rst flat_timing.rst "Flat timing" $body
    if {$failures ne {}} {
      fail [join $failures "\nfail: "]
    }
  }

  cross_clock {
    set pairs {}
    set exceptions {}
    set references {}
    set failures {}
    foreach corner $corners {
      set name cross_clock.$corner.txt
      foreach line [read_record $name] {
        if {[regexp {^scope (.+)$} $line -> scope]} {
        } elseif {[regexp {^reference (\S+) (\S+) (-?[0-9.]+)$} $line -> clock pin mean]} {
          dict set references [list func $corner] $clock [list $pin $mean]
        } elseif {[regexp {^exception (.+)$} $line -> entry] && [string is list $entry] && [llength $entry] == 8} {
          lassign $entry command reason launch capture endpoints setup hold covered
          dict set exceptions $command $corner [list $reason $launch $capture $endpoints $covered]
        } elseif {[regexp {^pair (\S+) (\S+) (\d+) (\S+) (\d+) (\S+)$} $line -> from to setups setup holds hold]} {
          dict set pairs [list $from $to] $corner [list $setups $setup $holds $hold]
        } elseif {[regexp {^fail (.+)$} $line -> failure]} {
          lappend failures "$corner: $failure"
        } else {
          unparsed $name $line
        }
      }
    }

    set rows [list {launch capture "endpoints SS" "setup SS (ps)" "hold SS (ps)" "endpoints FF" "setup FF (ps)" \
      "hold FF (ps)"}]
    set empty {}
    dict for {pair values} $pairs {
      set row $pair
      foreach corner $corners {
        if {![dict exists $values $corner]} {
          error "pair $pair missing at $corner"
        }
        lassign [dict get $values $corner] setups setup holds hold
        lappend row [expr {$setups == $holds ? $setups : "$setups/$holds"}] $setup $hold
      }
      if {[lindex [dict get $values SS] 0] == 0 && [lindex [dict get $values FF] 0] == 0} {
        lappend empty [join $pair " to "]
      }
      lappend rows $row
    }
    if {[dict size $pairs] != 9} {
      error "expected nine clock pairs, found [dict size $pairs]"
    }
    set body "Paths among the functional clocks of $scope in the func mode, from the routed netlists and extracted\nparasitics with propagated clocks. Endpoints are counted on the worst path into each, ports included, and a count\nof the form a/b gives setup and hold endpoints where they differ.\n\n"
    append body [table $rows]
    if {$empty ne {}} {
      append body "\nNo path runs from [join $empty {, or from }] in the design.\n"
    }

    set rows [list {constraint reason launch capture endpoints "covered by"}]
    set between {}
    dict for {command values} $exceptions {
      foreach corner $corners {
        if {![dict exists $values $corner]} {
          error "exception $command missing at $corner"
        }
      }
      if {[lrange [dict get $values SS] 1 3] ne [lrange [dict get $values FF] 1 3]} {
        error "exception $command names other paths at SS and FF"
      }
      lassign [dict get $values SS] reason launch capture endpoints covered
      foreach from $launch {
        foreach to $capture {
          if {$from ne $to && $from in $functional && $to in $functional} {
            lappend between $command
          }
        }
      }
      lappend rows [list "``$command``" $reason [join $launch ", "] [join $capture ", "] $endpoints $covered]
    }
    append body "\nThe timer holds these exceptions in the func mode, each from the constraint line below its written reason. Launch\nand capture are the clocks of the paths that the exception names, as the flat session times them (none for a port\nwithout an input delay).\n\n"
    append body [list_table $rows]
    if {![dict size $exceptions]} {
      error "no exception recorded"
    }
    if {$between eq {}} {
      append body "\nNone of them lies between two different clocks among [join $functional {, }].\n"
    }
    append body "\nPort budgets refer to these registers:\n\n"
    append body [reference_rows $references]
    write_rst cross_clock.rst "Cross-clock paths" $body
    if {$failures ne {}} {
      fail [join $failures "\nfail: "]
    }
  }

  insertion {
    set sinks {}
    set outside {}
    set exchanges {}
    set failures {}
    foreach corner $corners {
      set name insertion.$corner.txt
      foreach line [read_record $name] {
        if {[regexp {^scope (.+)$} $line -> scope]} {
        } elseif {[regexp {^reference (\S+) (\S+) (-?[0-9.]+)$} $line]} {
        } elseif {[regexp {^sinks (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> group clock count low mean high skew limit]} {
          dict set sinks [list $group $clock] $corner [list $count $low $mean $high $skew $limit]
        } elseif {[regexp {^outside (\S+) (divider|lockup) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> group sink clock count low mean high]} {
          dict set outside [list $group $sink $clock] $corner [list $count $low $mean $high]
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
    set rows [list {group clock sinks "min SS" "mean SS" "max SS" "skew SS" "min FF" "mean FF" "max FF" "skew FF" limit}]
    dict for {key values} $sinks {
      foreach corner $corners {
        if {![dict exists $values $corner]} {
          error "sinks $key missing at $corner"
        }
      }
      lassign [dict get $values SS] count low_slow mean_slow high_slow skew_slow limit
      lassign [dict get $values FF] - low_fast mean_fast high_fast skew_fast
      lappend rows [list {*}$key $count $low_slow $mean_slow $high_slow $skew_slow $low_fast $mean_fast $high_fast $skew_fast $limit]
    }
    set body "Clock arrival $scope, late, in ps. Skew is the spread of the late arrivals. Limits are 590 ps to\nclk_core flops and 700 ps to divided-clock flops, with 80 ps of skew within a partition.\n\n"
    append body [table $rows]

    set reasons {
      divider {divider flop, clocked at its level's clock pin ahead of the tree}
      lockup {lockup latch, where a chain changes tree, on the opposite edge}
    }
    set rows [list {group sink clock count "min SS" "mean SS" "max SS" "min FF" "mean FF" "max FF" reason}]
    dict for {key values} $outside {
      foreach corner $corners {
        if {![dict exists $values $corner]} {
          error "outside sinks $key missing at $corner"
        }
      }
      lassign $key group sink clock
      lassign [dict get $values SS] count low_slow mean_slow high_slow
      lassign [dict get $values FF] - low_fast mean_fast high_fast
      lappend rows [list $group $sink $clock $count $low_slow $mean_slow $high_slow $low_fast $mean_fast $high_fast \
        [dict get $reasons $sink]]
    }
    append body "\nDivider flops and lockup latches stand outside the skew groups and count against no skew cap. A divider is\nclocked at the partition's clock pin, or at the top's clock entry, ahead of the tree and keeps the insertion cap of a\nclk_core flop. A lockup latch sits where a scan chain changes tree and is open on the opposite edge, so it is shown\nonly.\n\n"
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
