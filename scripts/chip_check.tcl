# the budgets of an SDC file, by command, bound and ports
proc budgets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {-> command bound value ports} [regexp -all -inline -line \
    {^(set_input_delay|set_output_delay) .*-(max|min) (\S+) (\S.*)$} $text] {
    dict set found "$command $bound $ports" $value
  }
  if {![dict size $found]} {
    error "no port budget in $file"
  }
  return $found
}

# ports, reference arrivals and slacks of one session's record
proc read_record {file} {
  if {![file exists $file]} {
    error "no record in $file"
  }
  set record [dict create ports {} slack {} arrivals {}]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^port (\S+) (input|output)$} $line -> port direction]} {
      dict set record ports $port $direction
    } elseif {[regexp {^(setup|hold) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> check port slack credit]} {
      dict set record slack "$port $check" [list $slack $credit]
    } elseif {[regexp {^arrival (\S+) ([0-9.]+) ([0-9.]+)$} $line -> clock early late]} {
      dict set record arrivals $clock [list $early $late]
    } else {
      error "unread line in $file: $line"
    }
  }
  close $handle
  if {![dict size [dict get $record ports]]} {
    error "no port listed in $file"
  }
  return $record
}

proc port_group {port direction} {
  if {[string match res_p* $port]} {
    return [expr {$direction eq "input" ? "res_p* inputs" : "other"}]
  }
  if {[string match s_axi_* $port]} {
    return "s_axi_* ${direction}s"
  }
  return other
}

lassign $argv tolerance report project_sdc chip_sdc
set corners [lrange $argv 4 end]
if {![llength $corners] || [llength $corners] % 3} {
  puts "fail: no corner, or a corner without its two records: $corners"
  exit 1
}
set group_names {{res_p* inputs} {s_axi_* inputs} {s_axi_* outputs}}
set rows {}
set failures {}

# the chip's budgets are those of the project
if {[catch {list [budgets $project_sdc] [budgets $chip_sdc]} found]} {
  lappend failures $found
  set found {{} {}}
}
lassign $found project chip
foreach key [lsort [lsort -unique [concat [dict keys $project] [dict keys $chip]]]] {
  if {![dict exists $chip $key]} {
    lappend failures "budget $key: in the project's constraints, not in the chip's"
  } elseif {![dict exists $project $key]} {
    lappend failures "budget $key: in the chip's constraints, not in the project's"
  } elseif {[dict get $chip $key] != [dict get $project $key]} {
    lappend failures "budget $key: [dict get $project $key] ps in the project's constraints, [dict get $chip $key] ps in the chip's"
  }
}
puts "chip check: [dict size $project] budgets compared"

foreach {corner flat_file view_file} $corners {
  set records {}
  foreach file [list $flat_file $view_file] {
    if {[catch {read_record $file} record]} {
      lappend failures "$corner: $record"
    } else {
      lappend records $record
    }
  }
  if {[llength $records] != 2} continue
  lassign $records flat view
  foreach clock {clk_core clk_half} {
    if {![dict exists $flat arrivals $clock]} {
      lappend failures "$corner: no reference arrival of $clock in the flat timing"
    }
  }

  # the ports of the view against those of the layout
  set flat_ports [dict get $flat ports]
  set view_ports [dict get $view ports]
  foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat_ports] [dict keys $view_ports]]]] {
    if {![dict exists $view_ports $port]} {
      lappend failures "$corner $port: a port of the layout, not of the chip wrapper"
    } elseif {![dict exists $flat_ports $port]} {
      lappend failures "$corner $port: a port of the chip wrapper, not of the layout"
    } elseif {[dict get $flat_ports $port] ne [dict get $view_ports $port]} {
      lappend failures "$corner $port: [dict get $flat_ports $port] in the layout, [dict get $view_ports $port] in the view"
    }
  }

  # every port's setup and hold slack on both sides, the flat one without its reconvergence credit
  set worst {}
  dict for {port direction} $flat_ports {
    set group [port_group $port $direction]
    if {$group eq "other"} {
      lappend failures "$corner $port: $direction in no compared group"
      continue
    }
    foreach check {setup hold} {
      set key "$port $check"
      set missing 0
      foreach {side record} [list flat $flat view $view] {
        if {![dict exists $record slack $key]} {
          lappend failures "$corner $port $check: no slack in the $side timing"
          set missing 1
        }
      }
      if {$missing} continue
      lassign [dict get $flat slack $key] flat_slack credit
      lassign [dict get $view slack $key] view_slack view_credit
      set flat_slack [expr {$flat_slack - $credit}]
      set view_slack [expr {$view_slack - $view_credit}]
      set difference [expr {$view_slack - $flat_slack}]
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s %s: view %.1f ps, flat %.1f ps, %+.1f ps" $corner $port $check $view_slack \
          $flat_slack $difference]
      }
      set entry "$group $check"
      if {![dict exists $worst $entry]} {
        dict set worst $entry [dict create ports 0 flat $flat_slack view $view_slack credit $credit \
          difference $difference port $port]
      }
      set figures [dict get $worst $entry]
      dict incr figures ports
      dict set figures flat [expr {min([dict get $figures flat], $flat_slack)}]
      dict set figures view [expr {min([dict get $figures view], $view_slack)}]
      dict set figures credit [expr {max([dict get $figures credit], $credit)}]
      if {abs($difference) > abs([dict get $figures difference])} {
        dict set figures difference $difference
        dict set figures port $port
      }
      dict set worst $entry $figures
    }
  }

  foreach group $group_names {
    set parts {}
    foreach check {setup hold} {
      if {![dict exists $worst "$group $check"]} {
        lappend failures "$corner $group: no $check slack compared"
        continue
      }
      set figures [dict get $worst "$group $check"]
      lappend rows [list $corner $group $check [dict get $figures ports] [format %.1f [dict get $figures flat]] \
        [format %.1f [dict get $figures credit]] [format %.1f [dict get $figures view]] \
        [format %+.1f [dict get $figures difference]] [dict get $figures port]]
      lappend parts [format "%s flat %.1f ps (credit %.1f ps left out), view %.1f ps, largest difference %+.1f ps at %s" \
        $check [dict get $figures flat] [dict get $figures credit] [dict get $figures view] \
        [dict get $figures difference] [dict get $figures port]]
    }
    if {[llength $parts] == 2} {
      puts "chip check $corner $group: [dict get $worst "$group setup" ports] ports, [join $parts {; }]"
    }
  }
}

# report
set heading {corner group check ports flat credit view difference "at port"}
set widths [lmap column $heading { string length $column }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set title "Chip-side constraints"
set lines [list $title [string repeat = [string length $title]] "" \
  "Worst setup and hold slack in ps at the two-cycle ports, flat timing with the project's constraints against the\
  top's views with the chip-side constraints, and the largest difference of one port, view less flat (tolerance\
  $tolerance ps). The flat slack is given without the reconvergence credit in the credit column." \
  "" $rule [string trimright [join [lmap width $widths cell $heading { format %-*s $width $cell }] "  "]] $rule]
foreach row $rows {
  lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
}
lappend lines $rule
set handle [open $report w]
puts $handle [join $lines \n]
close $handle

foreach failure $failures {
  puts "fail: $failure"
}
if {$failures ne {}} {
  puts "chip check: [llength $failures] faults beyond $tolerance ps or unmatched"
  exit 1
}
puts "chip check: [llength $group_names] port groups at [join [lmap {corner -> -} $corners { set corner }] { and }] within $tolerance ps"
