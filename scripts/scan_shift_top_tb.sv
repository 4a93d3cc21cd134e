module scan_shift_top_tb;

  `include "aec_top.chains.svh"

  localparam int LONGEST = FLOPS.max()[0];

  logic clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(
    .CHAINS(CHAINS),
    .LONGEST(LONGEST)
  ) u_driver (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode, clk_core held and every other input held
  aec_top u_dut (
    .clk_core(1'b0),
    .scan_clk(clock),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .div_start(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_p0('0),
    .sym_p1('0),
    .sym_p2('0),
    .sym_p3('0),
    .res_p0('0),
    .res_p1('0),
    .res_p2('0),
    .res_p3('0),
    .tx_code_p0(),
    .tx_code_p1(),
    .tx_code_p2(),
    .tx_code_p3(),
    .ec_code_p0(),
    .ec_code_p1(),
    .ec_code_p2(),
    .ec_code_p3(),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0)
  );

  initial begin
    u_driver.flops = FLOPS;
    u_driver.parity = PARITY;
    u_driver.run();
    if (LATCHES.sum() == 0) begin
      $display("no lockup latch in any chain");
      u_driver.errors++;
    end
    if (u_driver.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", u_driver.errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
