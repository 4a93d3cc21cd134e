source [file dirname [info script]]/load_level.tcl

set insertion_limit {clk_core 590 clk_half 700 clk_quarter 700}
set partition_skew_limit 80
set exchange_skew_limit 100
set failures {}

# the arrival of a rising clock edge at a pin, late, from the clock's port or the partition's clock pin
proc clock_arrival {pin clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {[ps [$path arrival]] - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

proc group_of {name} {
  if {[regexp {^(u_port\d+)/} $name -> partition]} {
    return $partition
  }
  return [expr {$::level eq "aec_top" ? "top" : "aec_port"}]
}

proc sink_clock {pin} {
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1} {
    lappend ::failures "[get_full_name $pin] has [llength $pin_clocks] clocks"
    return ""
  }
  lindex $pin_clocks 0
}

# a pin held at a constant, by the timer's logic values or by a tie cell on its net
proc is_tied {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set port [get_property $driver liberty_port]
    if {$port ne "" && $port ne "NULL" && [sta::LibertyPort_function $port] in {0 1}} {
      return 1
    }
  }
  return 0
}

proc other_inputs_tied {cell clock_pin} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin] && ![is_tied $pin]} {
      return 0
    }
  }
  return 1
}

# clock sinks: edge-triggered flops and memory clock pins
# Divider flops and lockup latches keep rows of their own outside the skew groups. A divider is clocked at its
# level's clock entry ahead of the tree, and a lockup latch sits where a chain changes tree, on the opposite edge.
# A spare flop has its clock pin tied off the tree, with every other input tied as well, and is only counted. A flop
# whose other inputs are all tied but whose clock pin is live is a spare on the tree and fails. A flop with a tied
# clock pin and live inputs goes on as a sink, which fails for want of a clock.
set arrivals {}
set outside {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set name [get_full_name $cell]
  if {[other_inputs_tied $cell $pin]} {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[is_tied $pin] && $clocks eq {}} {
      incr spares
    } else {
      set net [get_nets -quiet -of_objects $pin]
      lappend failures [format "spare flop %s has its clock pin on net %s, not tied (clocks: %s)" $name \
        [expr {$net eq "" ? "none" : [get_full_name $net]}] [expr {$clocks eq {} ? "none" : $clocks}]]
    }
    continue
  }
  set clock [sink_clock $pin]
  if {$clock eq ""} continue
  if {[string match *_divider* $name]
      || 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
    dict lappend outside [list [group_of $name] divider [base_clock $clock]] [clock_arrival $pin $clock]
    continue
  }
  dict set arrivals $name [list [group_of $name] [base_clock $clock] [clock_arrival $pin $clock]]
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  set name [get_full_name [$pin instance]]
  set clock [sink_clock $pin]
  if {$clock eq ""} continue
  dict lappend outside [list [group_of $name] lockup [base_clock $clock]] [clock_arrival $pin $clock]
}
foreach cell [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set clock [lindex [get_property $pin clocks] 0]
    set name [get_full_name $cell]
    set time [clock_arrival $pin $clock]
    if {[dict exists $arrivals $name]} {
      set time [expr {max($time, [lindex [dict get $arrivals $name] 2])}]
    }
    dict set arrivals $name [list sram [base_clock $clock] $time]
  }
}

# insertion and skew per group and clock
set lines [list "scope [expr {$level eq {aec_top} ? {from the clk_core port of aec_top} : {from the clk_core pin of aec_port alone}}]" \
  {*}$reference_lines]
set table {}
dict for {name entry} $arrivals {
  lassign $entry group clock time
  dict lappend table [list $group $clock] $time
}
foreach key [lsort [dict keys $table]] {
  lassign $key group clock
  set times [dict get $table $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set limit [dict get $insertion_limit $clock]
  lappend lines [format "sinks %s %s %d %.1f %.1f %.1f %.1f %d" $group $clock [llength $times] $low $mean $high $skew $limit]
  puts [format "insertion %s %s %s: %d sinks, %.1f to %.1f ps, mean %.1f, skew %.1f" $corner $group $clock \
    [llength $times] $low $high $mean $skew]
  if {$high > $limit} {
    lappend failures [format "%s %s: insertion %.1f ps over %d" $group $clock $high $limit]
  }
  if {[string match u_port* $group] || $group eq "aec_port"} {
    if {$skew > $partition_skew_limit} {
      lappend failures [format "%s %s: skew %.1f ps over %d" $group $clock $skew $partition_skew_limit]
    }
  }
}

# dividers and lockup latches, outside the skew groups
# A divider is a clk_core flop and keeps the insertion cap, a lockup latch is shown only.
foreach key [lsort [dict keys $outside]] {
  lassign $key group kind clock
  set times [dict get $outside $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "outside %s %s %s %d %.1f %.1f %.1f" $group $kind $clock [llength $times] $low $mean $high]
  puts [format "insertion %s %s %s %s, outside the skew groups: %d, %.1f to %.1f ps, mean %.1f" $corner $group $kind \
    $clock [llength $times] $low $high $mean]
  if {$kind eq "divider" && $high > [dict get $insertion_limit $clock]} {
    lappend failures [format "%s divider on %s: insertion %.1f ps over %d" $group $clock $high [dict get $insertion_limit $clock]]
  }
}

# skew at flops that exchange data, on the worst path into each endpoint
# Shift paths into scan inputs and paths that start or end at ports are no exchange between flops.
proc exchange {from to label} {
  set worst 0
  set where ""
  set count 0
  foreach delay {max min} {
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [$path pin]
      if {[get_name $end] eq "SI" || [$path is_unconstrained]} continue
      set start [get_full_name [[$path startpoint] instance]]
      set capture [get_full_name [$end instance]]
      if {![dict exists $::arrivals $start] || ![dict exists $::arrivals $capture]} continue
      set skew [expr {abs([lindex [dict get $::arrivals $capture] 2] - [lindex [dict get $::arrivals $start] 2])}]
      incr count
      if {$skew > $worst} {
        set worst $skew
        set where "$start to $capture"
      }
    }
  }
  lappend ::lines [format "exchange %s %d %.1f %s" [join $label -] $count $worst $where]
  puts [format "exchange %s %s: %d paths, worst skew %.1f ps, %s" $::corner [join $label " to "] $count $worst $where]
  if {$worst > $::exchange_skew_limit} {
    lappend ::failures [format "%s: skew %.1f ps over %d, %s" [join $label " to "] $worst $::exchange_skew_limit $where]
  }
}

# between clocks
set members {}
foreach clock [all_clocks] {
  dict lappend members [base_clock $clock] $clock
}
foreach from [dict keys $members] {
  foreach to [dict keys $members] {
    if {$from ne $to} {
      exchange [dict get $members $from] [dict get $members $to] [list $from $to]
    }
  }
}

# across the hierarchy
if {$level eq "aec_top"} {
  set groups {}
  dict for {name entry} $arrivals {
    dict lappend groups [expr {[lindex $entry 0] eq "sram" ? "top" : [lindex $entry 0]}] $name
  }
  foreach partition $partitions {
    set inside [get_cells [dict get $groups $partition]]
    set outside [get_cells [dict get $groups top]]
    exchange $outside $inside [list top $partition]
    exchange $inside $outside [list $partition top]
  }
}

puts "spare flops off the tree: $spares"
foreach failure $failures {
  lappend lines "fail $failure"
  puts "fail: $failure"
}
write_record insertion.$corner.txt $lines
if {$failures ne {}} {
  error "[llength $failures] insertion or skew faults at $corner"
}
