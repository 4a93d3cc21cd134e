module scan_shift_port_tb;

  `include "aec_port.chains.svh"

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

  // shift mode, every other input held
  aec_port u_dut (
    .clk_core(clock),
    .rst_n(1'b1),
    .div_start(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hist1_even('0),
    .hist1_odd('0),
    .hist1_ctl('0),
    .hist0_even('0),
    .hist0_odd('0),
    .hist0_ctl('0),
    .sym('0),
    .res('0),
    .cfg_soft_reset(1'b0),
    .cfg_far_en('0),
    .cfg_adapt('0),
    .cfg_mu_shift('0),
    .cfg_lms_delay('0),
    .cfg_dead_zone('0),
    .cfg_ec_shift('0),
    .cfg_tx_level('0),
    .tap_req(1'b0),
    .tap_write(1'b0),
    .tap_addr('0),
    .tap_wdata('0),
    .tap_ack(),
    .tap_rdata(),
    .port_ready(),
    .tx_code(),
    .ec_code()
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
    #1ms;
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
