if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
}

# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# shift mode
# scan_mode is tied high by case analysis, so the entry mux and every bypass mux, the AXI divider's included, pass
# scan_clk (What is set_case_analysis, and how does it differ from a false path?, Practical Example). The functional
# mode has a file of its own (Synthesis and STA with multiple SDC files, Advance SDC Techniques for Efficient Timing
# Closure Part 1, section 1).
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high, so every scan flop shifts and capture is left untimed here
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
set shift_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {scan_in* sym_p* res_p* s_axi_* div_start}]
set data_outputs [all_outputs]

set_input_delay {*}$shift_arrival -max 3000 $data_inputs
set_input_delay {*}$shift_arrival -min 0 $data_inputs
set_output_delay {*}$shift_arrival -max 3000 $data_outputs
set_output_delay {*}$shift_arrival -min 0 $data_outputs

# asynchronous resets
# Both resets stay free in shift and reach only the first synchronizer stages, so they keep the functional bound and
# no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
