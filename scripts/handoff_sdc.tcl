source [file dirname [info script]]/handoff_level.tcl

set mode $::env(MODE)
set sdc constraints/$level.$mode.sdc
set standalone $::env(STANDALONE)

# the hand-off keeps the port drivers, which only the timing views leave out
unset -nocomplain ::env(PORT_DRIVERS)

# register picked for each clock's mean arrival
# In the layout tool the SDC procedure keeps no record of its pick, so the pick is taken from the answer of each call.
source $::env(SIGNOFF_HOME)/sdc.tcl
rename at_mean_arrival signoff_at_mean_arrival
set references {}
proc at_mean_arrival {clock} {
  set words [signoff_at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "the SDC procedure gives no reference pin for $clock: $words"
  }
  set pin [get_full_name [lindex $words 3]]
  if {[dict exists $::references $clock] && [dict get $::references $clock] ne $pin} {
    error "two reference pins for $clock"
  }
  dict set ::references $clock $pin
  return $words
}
set ::clock_tree_built 1
read_sdc $sdc
write_slack $out_dir/slack.$level.$mode.$corner.project.txt

# commands of a constraint text, multi-line ones whole, comments and blank lines as they stand
proc split_commands {text} {
  set items {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend items $line
      continue
    }
    append command $line
    if {[info complete $command\n]} {
      lappend items $command
      set command ""
    } else {
      append command \n
    }
  }
  if {$command ne ""} {
    error "unfinished command at the end of the constraints: $command"
  }
  return $items
}

# a body without its common indent
proc dedent {body} {
  set lines [split [string trim $body \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line lead
    set indent [expr {min($indent, [string length $lead])}]
  }
  join [lmap line $lines { string range $line $indent end }] \n
}

# objects as a query that any timer reads
proc object_query {objects} {
  set names [lmap object $objects { get_full_name $object }]
  foreach kind {pins ports cells} {
    set found [get_$kind -quiet $names]
    if {[llength $found] == [llength $names]} {
      return "\[get_$kind [list $names]\]"
    }
  }
  error "objects that are neither pins, ports nor cells: $names"
}

set procedures {}
set arrivals {}
set propagated 0

proc resolve {text} {
  global procedures arrivals propagated references corner
  set out {}
  foreach item [split_commands $text] {
    if {![regexp {^\s*(\S+)} $item -> first] || [string index $first 0] eq "#"} {
      lappend out $item
      continue
    }

    # the SDC procedures' own source line goes, and a switch on the environment keeps the branch that the hand-off takes
    if {$first eq "if"} {
      if {[catch {llength $item} count] || $count != 3} {
        error "an if with other branches: $item"
      }
      lassign $item -> condition body
      if {[string match *at_mean_arrival* $condition] && [regexp {^\s*source\s} $body]} {
        continue
      }
      if {![string match *::env* $condition]} {
        error "a condition that the hand-off can't settle: $condition"
      }
      if {[uplevel #0 [list expr $condition]]} {
        lappend out [resolve [dedent $body]]
      }
      continue
    }

    # procedures are evaluated where they are called
    if {$first eq "proc"} {
      lappend procedures [lindex $item 1]
      continue
    }

    # a mean arrival becomes its register
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $item -> variable clock]} {
      if {![dict exists $references $clock]} {
        error "no reference pin was picked for $clock"
      }
      dict set arrivals $variable $clock
      if {!$propagated} {
        lappend out "# propagated clocks, since the delays below count from a register on the routed tree" \
          "set_propagated_clock \[all_clocks\]"
        set propagated 1
      }
      lappend out "# $clock delays count from [dict get $references $clock], the register nearest the mean arrival at $corner"
      continue
    }

    dict for {variable clock} $arrivals {
      set words "-clock $clock -reference_pin \[get_pins [list [dict get $references $clock]]\]"
      set item [string map [list "{*}\$$variable" $words] $item]
    }
    foreach name $procedures {
      while {[regexp -indices "\\\[$name\\s+(\[^\]\[\]*)\\\]" $item call]} {
        set text [string range $item {*}$call]
        set objects [uplevel #0 [string range $text 1 end-1]]
        set item [string replace $item {*}$call [object_query $objects]]
      }
    }
    lappend out $item
  }
  join $out \n
}

set handle [open $sdc]
set text [resolve [read $handle]]
close $handle

# nothing may be left that needs the SDC procedures, the environment or a procedure
set faults {}
foreach pattern {at_mean_arrival mean_clock_arrival ::env SIGNOFF_HOME {\{\*\}} {^\s*source\s} {^\s*proc\s}} {
  if {[regexp -line $pattern $text]} {
    lappend faults $pattern
  }
}
foreach name [concat $procedures [dict keys $arrivals]] {
  if {[regexp "\\m$name\\M" $text]} {
    lappend faults $name
  }
}
if {$faults ne {}} {
  error "the standalone constraints still hold: [join $faults {, }]"
}

set handle [open $standalone w]
puts $handle [string trim $text \n]
close $handle
set handle [open $out_dir/references.$level.$mode.$corner.txt w]
dict for {clock pin} $references {
  puts $handle "$clock $pin"
  puts "reference $level $mode $corner $clock $pin"
}
close $handle
