if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
}

# core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]

# register clock
# A divide-by-2 clock of the clk_core port (The Language of Timing, Generated Clocks), created on the clock buffer after
# the AXI divider and its bypass mux. A clock created on the divider register's own output stops the tree builder.
set half_buffer [get_cells -filter "ref_name =~ BUF*" *.u_half_buffer.*]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins -of_objects $half_buffer -filter "direction == output"]

# functional mode
# scan_mode is tied low by case analysis, so the entry mux selects clk_core, the bypass mux the AXI divider, and the
# shift paths drop out of this mode (What is set_case_analysis, and how does it differ from a false path?, Practical
# Example). The shift mode has a file of its own (Synthesis and STA with multiple SDC files, Advance SDC Techniques for
# Efficient Timing Closure Part 1, section 1).
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low whenever scan_mode is, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories with a typical view only
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets
set core_arrival [at_mean_arrival clk_core]
set half_arrival [at_mean_arrival clk_half]

# symbols
set_input_delay {*}$core_arrival -max 450 [get_ports sym_p*]
set_input_delay {*}$core_arrival -min 0 [get_ports sym_p*]

# residuals
set_input_delay {*}$half_arrival -max 900 [get_ports res_p*]
set_input_delay {*}$half_arrival -min 0 [get_ports res_p*]

# codes
set_output_delay {*}$core_arrival -max 500 [get_ports {tx_code_p* ec_code_p*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {tx_code_p* ec_code_p*}]

# axi4-lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$half_arrival -max 800 $axi_inputs
set_input_delay {*}$half_arrival -min 0 $axi_inputs
set_output_delay {*}$half_arrival -max 800 $axi_outputs
set_output_delay {*}$half_arrival -min 0 $axi_outputs

# divider start
# The chip launches the start pulse from its clock controller beside the clock entry, so 250 ps of the cycle are
# given outside and the rest carries the pulse to the five capture flops across the top.
set_input_delay {*}$core_arrival -max 250 [get_ports div_start]
set_input_delay {*}$core_arrival -min 0 [get_ports div_start]

# scan chains
set_input_delay {*}$core_arrival -max 450 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 500 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# residuals into the partitions
# The partition's timing view refers res to its clk_core pin, but inside a clk_half register captures it, at the half
# edge after launch. The setup check is moved to the second core edge, counted in clk_core cycles at the capture end
# (The Language of Timing, Multicycle Paths; design review R11).
set_multicycle_path 2 -setup -end -from [get_ports res_p*] -to [get_pins u_port*/res*]
# The hold check goes back one core cycle to the launch edge, as a multicycle pair needs (The Language of Timing,
# Why Hold is N-1?). With -hold alone the launch clock would count it and pass early arrivals unseen.
set_multicycle_path 1 -hold -end -from [get_ports res_p*] -to [get_pins u_port*/res*]

# asynchronous resets
# rst_n and axi_rst_n reach only the first stage of their synchronizers, at the top and in the partitions. Their
# route is bounded to one core period and they keep no hold check, since the synchronizers take them at any phase.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
