source flow/kit.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set port_dir $::env(PORT_DIR)
set top_dir $::env(TOP_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries of one corner, and at the top each partition as its timing view
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
if {$level eq "aec_top"} {
  read_liberty $handoff_dir/aec_port_$view.lib
}

# routed layout with the parasitics of the hand-off
read_db [dict get [list aec_port $port_dir aec_top $top_dir] $level]/final.odb
read_spef $handoff_dir/${level}_$view.spef

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# worst slack of a set of paths, empty when none is constrained
proc worst_path_slack {delay args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {[$path is_unconstrained]} continue
    set slack [ps [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  format %.3f $value
}

# worst setup and hold slack in all, by capture clock and on the port paths
proc write_slack {file} {
  set lines {}
  foreach delay {max min} check {setup hold} {
    set all [worst_path_slack $delay]
    if {$all eq ""} {
      error "no $check path is timed"
    }
    lappend lines "$check all [figure $all]"
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      lappend lines "$check $clock [figure [worst_path_slack $delay -to [get_clocks $clock]]]"
    }
    foreach {name option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
      lappend lines "$check $name [figure [worst_path_slack $delay $option $ports]]"
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}
