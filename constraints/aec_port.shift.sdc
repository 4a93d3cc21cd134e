if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
}

# shift clock
# The top feeds scan_clk to the partition's clk_core pin, and the bypass muxes pass it to every flop.
create_clock -name scan_clk -period 10000 [get_ports clk_core]

# shift mode
# scan_mode is tied high by case analysis, so the bypass muxes pass the clock pin and the divided clocks drop out of
# this mode (What is set_case_analysis, and how does it differ from a false path?, Practical Example). The functional
# mode has a file of its own (Synthesis and STA with multiple SDC files, Advance SDC Techniques for Efficient Timing
# Closure Part 1, section 1).
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high, so every scan flop shifts and capture is left untimed here
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# pin budgets
# 3000 ps at the top's ports, 100 ps route and 80 ps of skew between the levels
set shift_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in* sym* res* hist* cfg_* tap_req tap_write tap_addr* tap_wdata* div_start}]
set data_outputs [all_outputs]

set_input_delay {*}$shift_arrival -max 3180 $data_inputs
set_input_delay {*}$shift_arrival -min 0 $data_inputs
set_output_delay {*}$shift_arrival -max 3180 $data_outputs
set_output_delay {*}$shift_arrival -min 0 $data_outputs

# asynchronous reset
# rst_n stays free in shift and reaches only the first synchronizer stage, so it keeps the same bound as in the
# functional mode and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
