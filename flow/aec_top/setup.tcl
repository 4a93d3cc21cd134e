set design aec_top
set partition aec_port

# bands and channels, south to north
set core_margin 1.08
set south_band 4.05
set partition_gap 12.0
set side_band 4.05
set channel 8.1
set north_band 10.8

# bank row, each port's two window pairs from the west, then its tap store
set pair_start 2.16
set pair_channel 16.2
# the two pairs stand apart, so that the banks' blank edges keep their obstructions clear of each other
set pair_gap 1.08
set store_start 84.24

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set pin_layer M5
set pin_pitch 0.192

# power grid
set strap_pitch 10.8

# placement
set place_density 0.55

# regions of the top's logic, x from each partition's west edge, y up from its north edge
set saver_start 82.08
set saver_end 119.88
set saver_height 16.2
set history_start -5.94
set history_end 82.08
set history_height 36.0
set register_width 120.0

# scan enable, flops on one leaf net at most
set enable_fanout 48

# clock tree
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L
set tree_skew 25
# The top's trees aim 15 ps under the partitions' latest flop as their view gives it. Their flops lie on average
# about 7 ps under it, and the rest keeps the top's latest flop clear of the 590 ps limit.
set balance_offset 15

# partition views, one Liberty a corner
proc read_partition {} {
  read_lef $::build_dir/../$::partition/$::partition.lef
  if {[info exists ::env(CORNERS)]} {
    foreach name $::env(CORNERS) {
      read_liberty -corner $name $::build_dir/../$::partition/${::partition}_$name.lib
    }
  } else {
    read_liberty $::build_dir/../$::partition/${::partition}_[dict get {SS slow TT typical FF fast} $::corner].lib
  }
}

# the partition's insertion from its clock pin to its latest flop, as its view gives it at a sharp edge
proc partition_insertion {corner} {
  set file [open $::build_dir/../$::partition/${::partition}_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
    error "no clock tree path in the $corner view"
  }
  return $value
}

# clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# insertion from the clk_core port and skew across the hierarchy, each corner
# A partition's flops are counted at its pin arrival plus its own insertion.
proc report_clock_balance {} {
  set memories [get_pins *.u_macro/*clk]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set internal [partition_insertion $corner]
    set core_arrivals {}
    set half_arrivals {}
    foreach clock {clk_core clk_half} {
      dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] $corner] {
        # the divider sits at the root by design, and the memories are counted apart
        if {![string match *half_divider* [get_full_name $pin]] && ![string match *u_macro/* [get_full_name $pin]]} {
          lappend [expr {$clock eq "clk_core" ? "core_arrivals" : "half_arrivals"}] $arrival
        }
      }
    }
    set partition_arrivals {}
    foreach index {0 1 2 3} {
      set pin [pin_arrival u_port$index/clk_core $corner]
      lappend partition_arrivals [expr {$pin + $internal}]
      puts [format "clock pin u_port%d %s %.1f, flops %.1f" $index $corner $pin [expr {$pin + $internal}]]
    }
    set memory_arrivals [lmap pin $memories { pin_arrival [get_full_name $pin] $corner }]
    set all [concat $core_arrivals $half_arrivals $partition_arrivals $memory_arrivals]
    puts [format "top flops %s clk_core %.1f to %.1f, mean %.1f" $corner \
      [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals] [mean_clock_arrival clk_core $corner]]
    puts [format "top flops %s clk_half %.1f to %.1f, mean %.1f" $corner \
      [tcl::mathfunc::min {*}$half_arrivals] [tcl::mathfunc::max {*}$half_arrivals] [mean_clock_arrival clk_half $corner]]
    puts [format "memory clock pins %s %.1f to %.1f" $corner \
      [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
    puts [format "insertion %s clk_core %.1f clk_half %.1f, hierarchy skew %.1f" $corner \
      [tcl::mathfunc::max {*}[concat $core_arrivals $partition_arrivals]] \
      [tcl::mathfunc::max {*}[concat $half_arrivals $partition_arrivals]] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}

# hold allowance for shift mode
# In shift mode the bypass mux passes the root clock in place of the half divider, and the mean clock arrival that the
# port budgets count from moves with the trees, so paths from clk_half to clk_core and from the input ports keep up to
# about 15 ps less hold than in func. Repair keeps a larger allowance in hand on those paths, on top of the
# constraints' own 8 ps.
set shift_hold_allowance 30
proc allow_shift_hold {} {
  set_clock_uncertainty -hold [expr {8 + $::shift_hold_allowance}] -from [get_clocks clk_half] -to [get_clocks clk_core]
  set early [expr {-$::shift_hold_allowance}]
  set_input_delay {*}[at_mean_arrival clk_core] -min $early [get_ports {sym_p* div_start scan_in*}]
  set_input_delay {*}[at_mean_arrival clk_half] -min $early [get_ports -filter "direction == input" {res_p* s_axi_*}]
}
