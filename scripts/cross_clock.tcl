source [file dirname [info script]]/load_level.tcl

set clocks {clk_core clk_half clk_quarter}
set failures {}

# every clock is clk_core or divided from its port
set members {}
foreach clock [all_clocks] {
  set name [base_clock $clock]
  if {$name ni $clocks} {
    lappend failures "clock [get_name $clock] is not one of the functional clocks"
    continue
  }
  dict lappend members $name $clock
}
foreach name $clocks {
  if {![dict exists $members $name]} {
    lappend failures "clock $name is not defined"
  }
}

# exception commands of a constraint file and the files it sources, each with the comment above it
# A comment block may sit above a group of commands, so the walk up passes the commands of the same paragraph. A
# bare label of a few lower-case words above the sentences is dropped.
set kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
proc written_exceptions {path} {
  set lines [split [read [set file [open $path]]][close $file] \n]
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set first $index
    set command [string trim [lindex $lines $index]]
    while {[string index $command end] eq "\\" && $index + 1 < [llength $lines]} {
      incr index
      set command "[string range $command 0 end-1] [string trim [lindex $lines $index]]"
    }
    set command [regsub -all {\s+} $command " "]
    if {[regexp {^source (\S+)$} $command -> name] && [file pathtype $name] eq "relative" && [file exists $name]} {
      lappend found {*}[written_exceptions $name]
      continue
    }
    if {[lindex [split $command] 0] ni $::kinds} continue
    set reason {}
    for {set above [expr {$first - 1}]} {$above >= 0} {incr above -1} {
      set text [string trim [lindex $lines $above]]
      if {$text eq ""} break
      if {[string index $text 0] eq "#"} {
        set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
      } elseif {[llength $reason]} {
        break
      }
    }
    set label [lindex $reason 0]
    if {[llength $reason] > 1 && [string is lower [string index $label 0]] && [string index $label end] ne "."
        && [llength [split $label]] <= 5} {
      set reason [lrange $reason 1 end]
    }
    lappend found [list $command [join $reason " "] "$path line [expr {$first + 1}]"]
  }
  return $found
}

# kind, flags, value and named objects of an exception command, evaluated in this session
proc exception_words {command} {
  set words [uplevel #0 "list $command"]
  set parsed [dict create kind [lindex $words 0] flags {} value "" objects {}]
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$|^-(group|name)$} $word]} {
      incr index
      set option [regsub {^-(rise_|fall_)} $word -]
      set objects [expr {[dict exists $parsed objects $option] ? [dict get $parsed objects $option] : {}}]
      dict set parsed objects $option [concat $objects [lindex $words $index]]
    } elseif {[string index $word 0] eq "-"} {
      dict lappend parsed flags $word
    } else {
      dict set parsed value $word
    }
  }
  return $parsed
}

proc object_name {object} {
  if {[string match *_p_Clock $object]} {
    return [get_name $object]
  }
  get_full_name $object
}

# what must agree between a written exception and the one the timer holds
proc exception_key {parsed} {
  set names {}
  foreach option [lsort [dict keys [dict get $parsed objects]]] {
    lappend names $option [lsort -unique [lmap object [dict get $parsed objects $option] { object_name $object }]]
  }
  set checks {}
  foreach flag [dict get $parsed flags] {
    if {$flag in {-setup -hold}} {
      lappend checks $flag
    }
  }
  set value [dict get $parsed value]
  list [dict get $parsed kind] [lsort $checks] [expr {$value eq "" ? "" : [format %g $value]}] $names
}

# clocks and endpoints of the paths an exception names, as this session times them
# A partition pin is no endpoint in the flat netlist, so pins after -to are passed through instead.
proc exception_paths {parsed} {
  set options {}
  set named {-from {} -to {}}
  dict for {option objects} [dict get $parsed objects] {
    if {$option ni {-from -to -through}} continue
    if {[llength $objects] && [llength [lsearch -all -not $objects *_p_Clock]] == 0} {
      dict set named $option [lsort -unique [lmap object $objects { base_clock $object }]]
    }
    if {$option eq "-to" && [llength [lsearch -all $objects *_p_Pin]]} {
      set option -through
    }
    lappend options $option $objects
  }
  set launch {}
  set capture {}
  set endpoints {}
  set worst {max 1e30 min 1e30}
  set relations {max {} min {}}
  foreach delay {max min} {
    foreach path [find_timing_paths {*}$options -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$path is_unconstrained]} continue
      dict set endpoints [get_full_name [$path pin]] 1
      foreach {property side} {startpoint_clock launch endpoint_clock capture} {
        set clock [get_property $path $property]
        lappend $side [expr {$clock eq "" ? "none" : [base_clock $clock]}]
      }
      dict set worst $delay [expr {min([dict get $worst $delay], [sta::time_sta_ui [$path slack]])}]
      dict lappend relations $delay [check_relation $path]
    }
  }
  foreach {option side} {-from launch -to capture} {
    if {[llength [dict get $named $option]]} {
      set $side [dict get $named $option]
    }
  }
  set slacks [lmap delay {max min} { expr {[dict get $worst $delay] > 1e29 ? "none" : [format %.1f [dict get $worst $delay]]} }]
  set relations [lmap delay {max min} { lsort -unique [dict get $relations $delay] }]
  list [lsort -unique $launch] [lsort -unique $capture] [dict size $endpoints] {*}$slacks {*}$relations
}

# setup or hold relation of a timed path, from the launching clock edge to the capturing one, in ps
# A path that a clock does not launch (an input without a delay) has none.
proc check_relation {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path path] tag] -> name mark]} {
    return none
  }
  set clock [lindex [get_clocks $name] 0]
  set edge [lindex [$clock waveform] [expr {$mark eq "^" ? 0 : 1}]]
  format %g [expr {round(10 * ([sta::time_sta_ui [$path target_clk_time]] - [sta::time_sta_ui $edge])) / 10.0}]
}

# the one-cycle relations of the capturing clock, setup and hold, in ps
proc single_cycle {clock} {
  list [format %g [expr {round(10 * [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]) / 10.0}]] 0
}

# proof or testbench run behind each exception, by kind and the ports it starts from
set resets "testbench runs reset_core and reset_axi, and the four-state reset simulation of the netlists, with the\
  bound reaching the first synchronizer stages alone"
set coverage [list \
  set_multicycle_path res_p* "flat timing of res into each partition's clk_half register in this report, and the\
    testbench run workload with lone residuals in both clk_half phases" \
  set_max_delay *rst_n $resets \
  set_false_path *rst_n $resets]

# exceptions as the timer holds them, each matched to its written line
write_sdc $out_dir/cross_clock.$corner.sdc
set text [read [set file [open $out_dir/cross_clock.$corner.sdc]]][close $file]
set held {}
foreach command [split [string map [list "\\\n" ""] $text] \n] {
  set command [regsub -all {\s+} [string trim $command] " "]
  if {[lindex [split $command] 0] in $kinds} {
    dict set held [exception_key [exception_words $command]] $command
  }
}

# warnings on constraint lines
# The timer names the file and line of each, and such a line is not timed as written. Its messages go only to this
# session's log, which is read back from the standard output.
flush stdout
set log [file readlink /proc/self/fd/1]
if {[file pathtype $log] ne "absolute" || ![file isfile $log]} {
  error "the session log is not a file ($log), so the warnings on constraint lines can't be read"
}
set warned {}
foreach line [split [read [set file [open $log]]][close $file] \n] {
  if {[regexp {^\[WARNING [A-Z]+-[0-9]+\] (\S+) line ([0-9]+), (\S+): (.+)$} $line -> path number - message]} {
    dict set warned "$path line $number" [string trimright $message .]
  }
}

set written {}
foreach entry [written_exceptions $sdc] {
  lassign $entry command reason place
  set parsed [exception_words $command]
  set key [exception_key $parsed]
  set warning [expr {[dict exists $warned $place] ? [dict get $warned $place] : ""}]
  if {$warning eq "" && ![dict exists $held $key]} {
    lappend failures "$place: $command is not held by the timer"
    continue
  }
  dict unset held $key
  lappend written [list $command $reason $place $parsed $warning]
}
dict for {key command} $held {
  lappend failures "the timer holds $command, which no constraint line gives"
}

set lines [list "scope [expr {$level eq {aec_top} ? {aec_top flat} : {aec_port alone}}]" {*}$reference_lines]
foreach entry $written {
  lassign $entry command reason place parsed warning
  lassign [exception_paths $parsed] launch capture endpoints setup hold setup_relations hold_relations
  set covered ""
  set starts [concat {*}[dict values [dict filter [dict get $parsed objects] key -from]]]
  set names [lmap object $starts { object_name $object }]
  foreach {kind pattern text} $coverage {
    if {$kind eq [dict get $parsed kind] && [llength $names] && [llength [lsearch -all -not $names $pattern]] == 0} {
      set covered $text
    }
  }

  # A line that the timer drops is never counted as held. It may stand only where it names partition pins, which the
  # flat netlist turns into hierarchical pins, and only if its paths are then timed over one cycle of their capturing
  # clock.
  set status held
  if {$warning ne ""} {
    set targets [concat {*}[dict values [dict filter [dict get $parsed objects] key -to]]]
    set pins [lsearch -all -inline $targets *_p_Pin]
    set inside [lmap pin $pins { expr {[partition_of [get_full_name $pin]] ne "" ? 1 : 0} }]
    set status "dropped by the flat timer ($warning)"
    if {$pins eq {} || [llength $pins] != [llength $targets] || 0 in $inside} {
      lappend failures "$place: the timer drops $command ($warning)"
    } elseif {[llength $capture] != 1 || [list $setup_relations $hold_relations] ne [single_cycle $capture]} {
      lappend failures "$place: the timer warns that it drops $command ($warning), but its paths are timed with\
        setup relations [join $setup_relations /] ps and hold relations [join $hold_relations /] ps"
    } else {
      append status ", so its paths are timed over one $capture cycle, with a setup relation of $setup_relations ps\
        and a hold relation of $hold_relations ps. It stays for the top's own sign-off, where each partition is a\
        timing view whose pins are endpoints."
    }
  }
  lappend lines "exception [list $command $reason $launch $capture $endpoints $setup $hold $covered $status]"
  puts "exception $corner: $command, launch [join $launch /], capture [join $capture /], $endpoints endpoints,\
    setup $setup ps, hold $hold ps, [string trim [lindex [split $status (] 0]]"
  if {$reason eq ""} {
    lappend failures "$place: $command has no written reason"
  }
  if {$covered eq ""} {
    lappend failures "$place: no proof or testbench run covers $command"
  }
  if {$launch eq {} || $capture eq {}} {
    lappend failures "$place: $command names no timed path, so its clocks are unknown"
  }
  foreach from $launch {
    foreach to $capture {
      if {$from ne $to && $from in $clocks && $to in $clocks} {
        lappend failures "$place: $command lies between $from and $to"
      }
    }
  }
}

# endpoints and worst slack of each ordered pair
foreach from $clocks {
  foreach to $clocks {
    if {![dict exists $members $from] || ![dict exists $members $to]} continue
    set row [list $from $to]
    foreach delay {max min} {
      set paths [find_timing_paths -from [dict get $members $from] -to [dict get $members $to] -path_delay $delay \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set endpoints {}
      set worst 1e30
      foreach path $paths {
        if {[$path is_unconstrained]} {
          lappend failures "$from to $to: unconstrained path to [get_full_name [$path pin]]"
          continue
        }
        dict set endpoints [get_full_name [$path pin]] 1
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      }
      lappend row [dict size $endpoints] [expr {[dict size $endpoints] ? [format %.1f $worst] : "none"}]
      if {[dict size $endpoints] && $worst < 0} {
        lappend failures "$from to $to: [dict get {max setup min hold} $delay] slack [format %.1f $worst] ps"
      }
    }
    lappend lines "pair [join $row]"
    puts "cross clock $corner: [join $row]"
  }
}

foreach failure $failures {
  lappend lines "fail $failure"
  puts "fail: $failure"
}
write_record cross_clock.$corner.txt $lines
if {$failures ne {}} {
  error "[llength $failures] cross-clock faults at $corner"
}
