# the flat top with the project's constraints, or the top's view in a chip wrapper with the chip-side constraints
set side $::env(SIDE)
if {$side eq "flat"} {
  set ::env(LEVEL) aec_top
  set ::env(MODE) func
  source [file dirname [info script]]/load_level.tcl
} elseif {$side eq "view"} {
  source flow/kit.tcl
  set corner $::env(CORNER)
  set out_dir $::env(BUILD_DIR)
  set_thread_count $::env(THREADS)
  proc ps {seconds} {
    expr {$seconds * 1e12}
  }
} else {
  error "SIDE must be flat or view, not $side"
}

# ports whose slack is compared
set patterns {res_p* s_axi_*}

if {$side eq "flat"} {
  # early and late arrival at each reference register, from which the port budgets of that clock count
  set lines {}
  dict for {clock pins} $references {
    set pin [get_pins [lindex [dict keys $pins] 0]]
    set arrivals {}
    foreach delay {min max} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
      lappend arrivals [format %.3f [ps [$path arrival]]]
    }
    lappend lines "arrival $clock [join $arrivals]"
    puts "reference arrival $clock: early [lindex $arrivals 0] ps, late [lindex $arrivals 1] ps"
  }
} else {
  # the corner's cells, for the port drivers, and the top as its timing view
  set view [dict get {SS slow TT typical FF fast} $corner]
  foreach lib [corner_libs $corner] { read_liberty $lib }
  set library $::env(VIEW_DIR)/aec_top_$view.lib
  read_liberty $library

  # chip wrapper with the top's pins as its ports
  set widths {}
  set directions {}
  foreach pin [get_lib_pins aec_top_$view/aec_top/*] {
    set name [get_full_name $pin]
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    dict set directions $name [get_property $pin direction]
    if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$index + 1}]
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    if {$direction ni {input output}} {
      error "pin $name of the view is $direction"
    }
    set width [dict get $widths $name]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
  }
  set wrapper $out_dir/chip_wrapper.$corner.v
  set handle [open $wrapper w]
  puts $handle "module aec_chip ([join [dict keys $directions] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  aec_top u_top ("
  puts $handle [join $connections ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design aec_chip

  # arrival of the chip's registers, taken from the flat session's reference registers so that both sides count the
  # budgets from the same edge
  set handle [open $::env(FLAT_RECORD)]
  set record [read $handle]
  close $handle
  foreach {clock prefix} {clk_core core clk_half half} {
    if {![regexp -line "^arrival $clock (\\S+) (\\S+)$" $record -> early late]} {
      error "no arrival of $clock in $::env(FLAT_RECORD)"
    }
    set ::${prefix}_early $early
    set ::${prefix}_late $late
  }
  read_sdc $::env(CHIP_SDC)

  # propagated as after the chip's clock tree, which here is the pin's driver alone
  set_propagated_clock [get_clocks clk_core]
  set lines {}
}

# worst setup and hold slack of the paths that a port starts or ends, with the reconvergence credit of that path
# The credit is kept apart, because the flat session takes it between a register of the top and the reference
# register, which stands for a register of the chip whose clock shares no buffer with the top's tree.
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 20 -endpoint_path_count 5] {
    if {[$path is_unconstrained]} continue
    set slack [ps [$path slack]]
    set credit [expr {[ps [$path check_crpr]] * ($delay eq "max" ? 1 : -1) + 0.0}]
    if {$worst eq "" || $slack - $credit < [lindex $worst 0] - [lindex $worst 1]} {
      set worst [list $slack $credit]
    }
  }
  return $worst
}

set count 0
foreach pattern $patterns {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lappend lines "port $name $direction"
    incr count
    foreach delay {max min} check {setup hold} {
      set worst [port_slack $port $direction $delay]
      if {$worst ne ""} {
        lappend lines [format "%s %s %.3f %.3f" $check $name {*}$worst]
      }
    }
  }
}

set handle [open $out_dir/chip_timing.$side.$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts "chip timing $side $corner: $count ports"
