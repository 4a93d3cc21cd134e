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

# exceptions as the timer holds them
write_sdc $out_dir/cross_clock.$corner.sdc
set text [read [set file [open $out_dir/cross_clock.$corner.sdc]]][close $file]
set exceptions {}
foreach command [split [string map [list "\\\n" ""] $text] \n] {
  set command [regsub -all {\s+} [string trim $command] " "]
  if {![regexp {^(set_false_path|set_clock_groups|set_multicycle_path|set_max_delay|set_min_delay)\M} $command -> kind]} {
    continue
  }
  lappend exceptions $command
  # an asynchronous input may keep a bound without a hold check, anything else between clocks fails
  set from_ports [regexp {^\S+( -setup| -hold| -ignore_clock_latency)*\s+-from \[get_ports \{[^\]]*\}\]( [0-9.]+)?$} $command]
  if {$kind eq "set_clock_groups" || ($kind in {set_false_path set_max_delay set_min_delay} && !$from_ports)} {
    lappend failures "exception between clocks: $command"
  }
}

# endpoints and worst slack of each ordered pair
set lines [list "scope [expr {$level eq {aec_top} ? {aec_top flat} : {aec_port alone}}]"]
foreach exception $exceptions {
  lappend lines "exception $exception"
}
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
