rtl/aec_pkg.sv
rtl/cells/clock_gate.sv
rtl/cells/clock_mux.sv
rtl/cells/clock_buffer.sv
rtl/cells/clock_delay.sv
rtl/cells/reset_sync.sv
rtl/port/port_clocks.sv
rtl/port/port_config.sv
rtl/port/symbol_line.sv
rtl/port/win_align.sv
rtl/port/fir_group.sv
rtl/port/fir_lane_sum.sv
rtl/port/fir_replica.sv
rtl/port/lms.sv
rtl/port/code_out.sv
rtl/port/aec_port.sv
