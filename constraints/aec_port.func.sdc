if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
}

proc clock_buffer_output {wrapper} {
  get_pins -of_objects [get_cells -filter "ref_name =~ BUF*" *.$wrapper.*] -filter "direction == output"
}

# core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]

# divided clocks
# Each is a divide-by-N clock of the clk_core port (The Language of Timing, Generated Clocks), created on the clock
# buffer after its divider and bypass mux. A clock created on the divider register's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [clock_buffer_output u_half_buffer]
# the quarter divider is clocked out of the first flop of its Johnson counter, buffered for the same reason
create_generated_clock -name clk_quarter -source [get_ports clk_core] -divide_by 4 \
  [clock_buffer_output u_quarter_buffer]

# functional mode
# scan_mode is tied low by case analysis, so the bypass muxes select the dividers and the shift paths drop out of this
# mode (What is set_case_analysis, and how does it differ from a false path?, Practical Example). The shift mode has a
# file of its own (Synthesis and STA with multiple SDC files, Advance SDC Techniques for Efficient Timing Closure
# Part 1, section 1).
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low whenever scan_mode is, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# Views of the block are written with PORT_DRIVERS=0, because the timing model would add the clock port's driver to
# every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# pin budgets
# Each pin takes the top's share of the path, counted from the partition's mean clock arrival. Every figure adds 80 ps
# for the skew allowed between the top's registers and the partition's.
set core_arrival [at_mean_arrival clk_core]
set half_arrival [at_mean_arrival clk_half]

# symbols: 450 ps at the top's port, 100 ps route
set_input_delay {*}$core_arrival -max 630 [get_ports sym*]
set_input_delay {*}$core_arrival -min 0 [get_ports sym*]

# residual: 900 ps at the top's port on clk_half, 100 ps route
set_input_delay {*}$half_arrival -max 1080 [get_ports res*]
set_input_delay {*}$half_arrival -min 0 [get_ports res*]

# history data: 218 ps bank access, 22 ps for its 10% derate, 80 ps route out of the top
set_input_delay {*}$core_arrival -max 400 [get_ports {hist0_even* hist0_odd* hist1_even* hist1_odd*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {hist0_even* hist0_odd* hist1_even* hist1_odd*}]

# history control: 70 ps from the address registers, 80 ps route
set_input_delay {*}$core_arrival -max 230 [get_ports {hist0_ctl* hist1_ctl*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {hist0_ctl* hist1_ctl*}]

# registers and tap access: 70 ps from the top's registers, 250 ps route from the north band
set_input_delay {*}$core_arrival -max 400 [get_ports {cfg_* tap_req tap_write tap_addr* tap_wdata*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cfg_* tap_req tap_write tap_addr* tap_wdata*}]

# tap answer and status: 250 ps route, 30 ps setup of the top's register
set_output_delay {*}$core_arrival -max 360 [get_ports {tap_ack tap_rdata* port_ready}]
set_output_delay {*}$core_arrival -min 0 [get_ports {tap_ack tap_rdata* port_ready}]

# divider start
# The top gives 250 ps outside its port, and the pulse then crosses the top unregistered. At SS in the signed-off top it
# reaches the farthest pin (u_port0) 407 ps later, with the partition clocked 13 ps after the top, so 644 ps after the
# partition's mean arrival. The 680 ps of the first budget (450 ps at the top's port, 150 ps route, 80 ps skew) is kept
# as the safer figure, because it gives the partition the shorter path. It covers only 23 ps of skew, not 80 ps.
set_input_delay {*}$core_arrival -max 680 [get_ports div_start]
set_input_delay {*}$core_arrival -min 0 [get_ports div_start]

# codes: 500 ps at the top's port, 40 ps through the south buffer band
set_output_delay {*}$core_arrival -max 620 [get_ports {tx_code* ec_code*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {tx_code* ec_code*}]

# scan chains: 450 and 500 ps at the top's ports, 100 ps route
set_input_delay {*}$core_arrival -max 630 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 680 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# asynchronous reset
# rst_n reaches only the first stage of the core reset synchronizer. Its route is bounded to one core period and it
# keeps no hold check, since the synchronizer takes it at any phase.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
