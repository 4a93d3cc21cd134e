# the level's routed layout and functional constraints, without port drivers
# The partition is timed alone, on the hand-off's parasitics. The top is timed flat, both routed netlists with each
# partition's parasitics by its path, so that a path into a partition ends at the partition's register and not at its
# pin.
set ::env(PORT_DRIVERS) 0
if {$::env(LEVEL) eq "aec_top"} {
  set ::env(MODE) func
  source [file dirname [info script]]/load_level.tcl
} else {
  source [file dirname [info script]]/handoff_level.tcl

  # Every port delay is replaced below by a zero delay at the clk_core edge, so the mean arrival is not needed and a
  # plain clock stands in for the sign-off's SDC procedure.
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
  read_sdc constraints/aec_port.func.sdc
  set_propagated_clock [all_clocks]
}

# every port delay at the clk_core edge, as the timing model counts its arcs
# A delay without -add_delay takes the place of those of other clocks, so the clk_half ports count from clk_core too.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk_core $inputs
set_output_delay 0 -clock clk_core $outputs

# loads and derates as the timer holds them
write_sdc $out_dir/view_timing.$level.$corner.sdc
set handle [open $out_dir/view_timing.$level.$corner.sdc]
set text [read $handle]
close $handle
set lines {}
foreach {-> value port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $text] {
  lappend lines "load $port $value"
}
foreach {-> side value} [regexp -all -inline -line {^set_timing_derate(?: -cell_delay)? -(early|late) (\S+)$} $text] {
  lappend lines "derate $side $value"
}
foreach port [concat [get_ports clk_core] $inputs] {
  lappend lines "slew [get_full_name $port] [get_property $port slew_max]"
}

# every signal port, so that a pin missing from the view is seen
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {input output}} {
    lappend lines "port [get_full_name $port] $direction"
  }
}

# the worst of the paths that a pin starts or ends, as its view's arc counts it, by kind of check
# A path bounded by set_max_delay is kept apart, since a view's arc can't hold the bound.
proc arcs {port delay transition side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -${transition}_$side $port] {
    if {[$path is_unconstrained]} continue
    set arrival [[$path path] arrival]
    if {$side eq "to"} {
      set check $delay
      set value $arrival
    } elseif {$delay eq "max"} {
      set check [expr {[$path is_path_delay] ? "bound" : "setup"}]
      set value [expr {$arrival + [$path margin] - [$path target_clk_delay] - [$path check_crpr]}]
    } else {
      set check hold
      set value [expr {[$path target_clk_delay] + [$path margin] - [$path check_crpr] - $arrival}]
    }
    set later [expr {$side eq "from" || $delay eq "max"}]
    if {![dict exists $worst $check] || ($later ? $value > [dict get $worst $check] : $value < [dict get $worst $check])} {
      dict set worst $check $value
    }
  }
  return $worst
}

# setup and hold at the inputs, clock to output at the outputs, from the clk_core edge at the pin
foreach port $inputs {
  foreach transition {rise fall} {
    foreach delay {max min} {
      dict for {check value} [arcs $port $delay $transition from] {
        lappend lines [format "%s %s %s %.3f" $check [get_full_name $port] $transition [ps $value]]
      }
    }
  }
}
foreach port $outputs {
  foreach transition {rise fall} {
    foreach delay {max min} {
      dict for {check value} [arcs $port $delay $transition to] {
        lappend lines [format "%s %s %s %.3f" $check [get_full_name $port] $transition [ps $value]]
      }
    }
  }
}

set handle [open $out_dir/view_timing.$level.$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts "view timing $level $corner: [llength $lines] lines"
