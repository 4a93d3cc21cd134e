rtl/top/clk_entry.sv
rtl/top/top_clocks.sv
rtl/top/axi_regs.sv
rtl/top/hist_packer.sv
rtl/top/hist_addr.sv
rtl/top/hist_bank.sv
rtl/top/tap_saver.sv
rtl/top/tap_store.sv
rtl/top/aec_top.sv
