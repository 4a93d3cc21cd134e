# core clock at the top's pin
create_clock -name clk_core -period 1000 [get_ports clk_core]

# chip registers at the ports
# The budgets count from the chip's registers that face the block, which the chip clocks at the mean arrival of the
# top's own registers (Integration, Clock entry). Two virtual clocks stand for them (The Language of Timing, Virtual
# Clocks), and the reader sets their early and late arrival in ps for the corner timed from the report Flat timing of
# the layout received.
foreach name {core_early core_late half_early half_late} {
  if {![info exists ::$name]} {
    error "set $name to the arrival of the chip's registers before reading these constraints"
  }
}
create_clock -name chip_core -period 1000
create_clock -name chip_half -period 2000
set_clock_latency -source -early $::core_early [get_clocks chip_core]
set_clock_latency -source -late $::core_late [get_clocks chip_core]
set_clock_latency -source -early $::half_early [get_clocks chip_half]
set_clock_latency -source -late $::half_late [get_clocks chip_half]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk_core chip_core}]
set_clock_uncertainty -setup 60 [get_clocks chip_half]
# The residual and AXI4-Lite inputs pass from clk_half registers of the chip to clk_half registers of the top, so they
# keep the setup uncertainty of clk_half although the view names clk_core at the capture end.
set_clock_uncertainty -setup 60 -from [get_clocks chip_half] -to [get_clocks clk_core]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# symbols
set_input_delay -clock chip_core -max 450 [get_ports sym_p*]
set_input_delay -clock chip_core -min 0 [get_ports sym_p*]

# residuals
set_input_delay -clock chip_half -max 900 [get_ports res_p*]
set_input_delay -clock chip_half -min 0 [get_ports res_p*]

# codes
set_output_delay -clock chip_core -max 500 [get_ports {tx_code_p* ec_code_p*}]
set_output_delay -clock chip_core -min 0 [get_ports {tx_code_p* ec_code_p*}]

# axi4-lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock chip_half -max 800 $axi_inputs
set_input_delay -clock chip_half -min 0 $axi_inputs
set_output_delay -clock chip_half -max 800 $axi_outputs
set_output_delay -clock chip_half -min 0 $axi_outputs

# divider start
set_input_delay -clock chip_core -max 250 [get_ports div_start]
set_input_delay -clock chip_core -min 0 [get_ports div_start]

# scan chains
set_input_delay -clock chip_core -max 450 [get_ports scan_in*]
set_input_delay -clock chip_core -min 0 [get_ports scan_in*]
set_output_delay -clock chip_core -max 500 [get_ports scan_out*]
set_output_delay -clock chip_core -min 0 [get_ports scan_out*]

# rst_n and axi_rst_n carry no budget, since synchronizers take them at any phase

# two-cycle ports
# The residual and AXI4-Lite ports are launched and captured on clk_half at both ends, and the chip sets the phase of
# its clk_half with the same div_start pulse as the block. The views refer their arcs to clk_core, so each pair moves
# the setup check to the second core edge and keeps the hold check at the launch edge (The Language of Timing,
# Multicycle Paths; Why Hold is N-1?).

# inputs, counted in clk_core cycles at the capture end
set_multicycle_path 2 -setup -end -from [get_ports res_p*]
set_multicycle_path 1 -hold -end -from [get_ports res_p*]
set_multicycle_path 2 -setup -end -from $axi_inputs
set_multicycle_path 1 -hold -end -from $axi_inputs

# outputs, counted in clk_core cycles at the launch end
set_multicycle_path 2 -setup -start -to $axi_outputs
set_multicycle_path 1 -hold -start -to $axi_outputs
