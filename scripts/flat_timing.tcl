source [file dirname [info script]]/load_level.tcl

# arrival behind each reference
# The sign-off's SDC procedures take each register's rising-edge arrival midway between early and late and average
# that. The insertion report gives late arrivals, so the early and late means of the same registers are kept beside
# the midway one.
set arrival_lines {}
foreach clock [dict keys $references] {
  set found [expr {[info commands top_sinks] ne "" ? [top_sinks $clock] : [::clock_arrival::sinks $clock]}]
  if {[dict size $found] != 1} {
    error "expected the registers of $clock at one corner, found [dict size $found]"
  }
  set pins [lindex $found 1]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set sums {early 0.0 late 0.0}
  dict for {pin -} $pins {
    foreach {side delay} {early min late max} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
      dict set sums $side [expr {[dict get $sums $side] + [ps [$path arrival]] - $rise}]
    }
  }
  set count [dict size $pins]
  set early [expr {[dict get $sums early] / $count}]
  set late [expr {[dict get $sums late] / $count}]
  set middle [mean_clock_arrival $clock]
  if {abs(($early + $late) / 2 - $middle) > 0.05} {
    error [format "the early and late arrivals of %s (%.2f and %.2f ps) do not give the mean of %.2f ps" $clock $early \
      $late $middle]
  }
  puts [format "arrival %s: %d registers, early %.1f ps, late %.1f ps, midway %.1f ps" $clock $count $early $late \
    $middle]
  lappend arrival_lines [format "arrival %s %d %.1f %.1f %.1f" $clock $count $early $late $middle]
}

# adding zero turns a negative zero into zero
set setup [expr {[sta::worst_slack -max] + 0.0}]
set hold [expr {[sta::worst_slack -min] + 0.0}]
foreach value [list $setup $hold] {
  if {abs($value) > 1e6} {
    error "no timed path in $mode at $corner"
  }
}

# register to register alone, so that port budgets can be told apart
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set internal {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "no register to register path in $mode at $corner"
  }
  lappend internal [sta::time_sta_ui [$path slack]]
}

# launch and capture clock latency of a path, in ps
# An input port launches at the reference register of its clock, a register at its own clock pin.
proc path_latencies {path delay} {
  set start [$path startpoint]
  set pins {}
  if {[dict exists $::inputs [get_full_name $start]]} {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [dict exists $::references [get_name $clock]]} {
      set pins [get_pins [lindex [dict keys [dict get $::references [get_name $clock]]] 0]]
    }
  } else {
    foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set launch none
  foreach pin $pins {
    set arrival [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
    set launch [format %.1f [ps [$arrival arrival]]]
  }
  list $launch [format %.1f [expr {[ps [$path target_clk_arrival]] - [ps [$path target_clk_time]]}]]
}

# paths from and to ports
set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
set port_slack {}
set port_failures {}
foreach delay {max min} {
  set worst 1e30
  foreach {option objects} [list -from [all_inputs] -to [all_outputs]] {
    foreach path [find_timing_paths $option $objects -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        lassign [path_latencies $path $delay] launch capture
        lappend port_failures [format "%s path %s to %s, slack %.1f ps, launch clock latency %s ps, capture %s ps" \
          [dict get {max setup min hold} $delay] [get_full_name [$path startpoint]] [get_full_name [$path pin]] \
          $slack $launch $capture]
      }
    }
  }
  if {$worst > 1e29} {
    error "no port path in $mode at $corner"
  }
  lappend port_slack $worst
}

set report $out_dir/flat_timing.$mode.$corner.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
report_tns -digits 3 >> $report

set scope [expr {$level eq "aec_top" ? "aec_top with [llength $partitions] partitions" : "aec_port alone"}]
set lines [list "scope $scope" {*}$reference_lines {*}$arrival_lines [format "setup %.1f" $setup] \
  [format "hold %.1f" $hold] [format "register setup %.1f" [lindex $internal 0]] \
  [format "register hold %.1f" [lindex $internal 1]] [format "port setup %.1f" [lindex $port_slack 0]] \
  [format "port hold %.1f" [lindex $port_slack 1]]]
foreach failure $port_failures {
  lappend lines "fail $failure"
  puts "fail: $failure"
}
write_record flat_timing.$mode.$corner.txt $lines
set summary "worst setup %.1f ps, worst hold %.1f ps, between registers %.1f and %.1f ps, at ports %.1f and %.1f ps"
puts [format "flat timing %s %s, %s: $summary" $mode $corner $scope $setup $hold {*}$internal {*}$port_slack]
if {$setup < 0 || $hold < 0} {
  error "negative slack in $mode at $corner"
}
