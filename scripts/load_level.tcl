source flow/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set port_dir $::env(PORT_DIR)
set top_dir $::env(TOP_DIR)
set out_dir $::env(BUILD_DIR)
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
set_thread_count $::env(THREADS)

# libraries of one corner
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# routed netlists, the partition kept as a level of hierarchy
set partitions {}
read_verilog $port_dir/final.v
if {$level eq "aec_top"} {
  read_verilog $top_dir/final.v
  set file [open $top_dir/final.v]
  foreach {-> name} [regexp -all -inline -line {^\s*aec_port\s+\\?(\S+)\s*\(} [read $file]] {
    lappend partitions $name
  }
  close $file
  if {[llength $partitions] != 4} {
    error "expected four aec_port instances in $top_dir/final.v, found [llength $partitions]"
  }
}
link_design -hier $level

# constraints of the level, then each partition's divided clocks
# The top's constraints see a partition through its timing view, so its divided clocks are made here on the same
# buffers as in its own constraints, with the same uncertainty.
set ::clock_tree_built 1
read_sdc $sdc
if {$level eq "aec_top" && $mode eq "func"} {
  foreach partition $partitions {
    foreach {clock divisor wrapper uncertainty} {clk_half 2 u_half_buffer 60 clk_quarter 4 u_quarter_buffer 120} {
      set pin [get_pins $partition/u_clocks.$wrapper.u_buffer/Y]
      create_generated_clock -name ${clock}_$partition -source [get_ports clk_core] -divide_by $divisor $pin
      set_clock_uncertainty -setup $uncertainty [get_clocks ${clock}_$partition]
      set_clock_uncertainty -hold 8 [get_clocks ${clock}_$partition]
    }
  }
}
set_propagated_clock [all_clocks]

# parasitics, each partition's by its path
if {$level eq "aec_top"} {
  read_spef $top_dir/final.spef
  foreach partition $partitions {
    read_spef -path $partition $port_dir/final.spef
  }
} else {
  read_spef $port_dir/final.spef
}

# clock name without the partition's suffix
proc base_clock {clock} {
  regsub {_u_port\d+$} [get_name $clock] {} name
  return $name
}

# seconds to picoseconds
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc write_record {name lines} {
  set file [open $::out_dir/$name w]
  puts $file [join $lines \n]
  close $file
}
