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

# parasitics, each partition's by its path
proc read_parasitics {} {
  if {$::level eq "aec_top"} {
    read_spef $::top_dir/final.spef
    foreach partition $::partitions {
      read_spef -path $partition $::port_dir/final.spef
    }
  } else {
    read_spef $::port_dir/final.spef
  }
}
read_parasitics

# partition instance that holds a cell or pin, empty for the top's own
proc partition_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head ne $name && $head in $::partitions ? $head : ""}
}

proc refuse {message} {
  puts "fail: $message"
  error $message
}

# port budgets of the flat top
# The top's sign-off sees the partitions as timing views, so the mean of its SDC procs covers the top's own registers
# alone. Read flat, the same procs would average every partition register too and pick a reference inside a
# partition. Both procs are therefore defined here on the sign-off's own sinks with the partition registers dropped,
# and the constraints keep them. The memories are dropped as well, because this timer marks them as memories and
# not as macros, which the sign-off's sinks alone would leave out.
set chosen {}
if {$level eq "aec_top"} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the sign-off SDC procs define no ::clock_arrival::sinks for this timer"
  }

  proc top_sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        set cell [$pin instance]
        if {[partition_of [get_full_name $pin]] ne ""} continue
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        dict set found $corner $pin $time
      }
    }
    if {![dict size $found]} {
      error "no register of the top's own is clocked by $clock"
    }
    return $found
  }

  proc mean_clock_arrival {clock {corner ""}} {
    set found [top_sinks $clock]
    if {[dict size $found] == 1} {
      set corner [lindex $found 0]
    }
    if {![dict exists $found $corner]} {
      error "mean_clock_arrival: name one of the corners [dict keys $found]"
    }
    ::clock_arrival::mean [dict get $found $corner]
  }

  proc at_mean_arrival {clock} {
    set offsets {}
    dict for {corner pins} [top_sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      dict for {pin time} $pins {
        dict lappend offsets $pin [expr {abs($time - $mean)}]
      }
    }
    set ranked [lmap {pin gaps} $offsets { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    dict set ::chosen [get_name [lindex [get_clocks $clock] 0]] [get_full_name $pin]
    list -clock $clock -reference_pin $pin
  }
}

# constraints of the level
set ::clock_tree_built 1
read_sdc $sdc

# reference pins as the timer holds them
# Every budget of a clock must refer to one pin, and in the flat top to the register that the top's own mean chose.
set held_path $out_dir/[pid].held.sdc
write_sdc $held_path
set text [string map [list "\\\n" " "] [read [set file [open $held_path]]]][close $file]
file delete $held_path
set references {}
set pattern {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {-> clock pin} [regexp -all -inline $pattern $text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  refuse "no port budget of $sdc refers to a clock arrival"
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] $pin
}
set reference_lines {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    refuse "the $clock budgets refer to [dict size $pins] pins: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  if {![dict exists $registers $pin]} {
    refuse "the $clock budgets refer to $pin, which is no register clock pin"
  }
  if {$level eq "aec_top"} {
    set partition [partition_of $pin]
    if {$partition ne ""} {
      refuse "the $clock budgets refer to $pin inside $partition, not to a register of the top's own"
    }
    if {[get_property [[dict get $registers $pin] instance] is_memory]} {
      refuse "the $clock budgets refer to $pin, a memory and not a register of the top's own"
    }
    if {![dict exists $chosen $clock] || [dict get $chosen $clock] ne $pin} {
      refuse "the $clock budgets refer to $pin, not to the register nearest the top's own mean"
    }
  }
  set mean [mean_clock_arrival $clock]
  puts [format "reference %s %s, mean arrival %.1f ps" $clock $pin $mean]
  lappend reference_lines [format "reference %s %s %.1f" $clock $pin $mean]
}

# divided clocks of each partition
# The top's constraints see a partition through its timing view, so its divided clocks are made here on the same
# buffers as in its own constraints, with the same uncertainty.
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

# the parasitics again, because a load set after them is timed wrongly until they are read once more
read_parasitics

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
