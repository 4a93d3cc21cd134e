module reset_xcheck_port_tb;

  logic clk_core;
  logic rst_n;
  logic div_start;
  logic [7:0] sym;
  logic [11:0] res;
  logic tap_ack;
  logic [19:0] tap_rdata;
  logic port_ready;
  logic [39:0] tx_code;
  logic [31:0] ec_code;

  int div_start_cycle;
  int reset_cycles;
  int tx_reset_code;
  int errors;
  int cycle;
  bit in_reset;
  bit checking;

  initial begin
    clk_core = 1'b0;
    forever #500ps clk_core = ~clk_core;
  end

  // register fields at their reset values, history never valid
  aec_port u_dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .div_start(div_start),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .hist1_even({2{32'h9e3779b9}}),
    .hist1_odd({2{32'h7f4a7c15}}),
    .hist1_ctl('0),
    .hist0_even({2{32'h6a09e667}}),
    .hist0_odd({2{32'hbb67ae85}}),
    .hist0_ctl('0),
    .sym(sym),
    .res(res),
    .cfg_soft_reset(1'b0),
    .cfg_far_en('0),
    .cfg_adapt('0),
    .cfg_mu_shift(4'd4),
    .cfg_lms_delay('0),
    .cfg_dead_zone('0),
    .cfg_ec_shift('0),
    .cfg_tx_level({10'd896, 10'd640, 10'd384, 10'd128}),
    .tap_req(1'b0),
    .tap_write(1'b0),
    .tap_addr('0),
    .tap_wdata('0),
    .tap_ack(tap_ack),
    .tap_rdata(tap_rdata),
    .port_ready(port_ready),
    .tx_code(tx_code),
    .ec_code(ec_code)
  );

  // stimulus
  // div_start is sampled at core edge div_start_cycle, and rst_n stays low for reset_cycles after it.
  initial begin
    int seed;

    seed = 7;
    if (!$value$plusargs("div_start_cycle=%d", div_start_cycle)) div_start_cycle = 4;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 12;
    // the release's transmit code in reset, on every lane
    if (!$value$plusargs("tx_reset_code=%d", tx_reset_code)) tx_reset_code = 0;
    errors = 0;
    checking = 0;
    in_reset = 1;
    rst_n = 1'b0;
    div_start = 1'b0;
    sym = '0;
    res = '0;

    for (cycle = 1; cycle <= 80; cycle++) begin
      @(negedge clk_core);
      sym = $random(seed);
      res = $random(seed);
      div_start = (cycle == div_start_cycle);
      if (cycle == div_start_cycle + 8) begin
        checking = 1;
      end
      if (cycle == div_start_cycle + reset_cycles) begin
        rst_n = 1'b1;
        in_reset = 0;
      end
    end

    if (port_ready !== 1'b1) begin
      $display("port_ready is %b at the end, expected 1", port_ready);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // control outputs, once the dividers run and every domain has seen the reset
  always @(posedge clk_core) begin
    #250ps;
    if (checking) begin
      if ($isunknown({tap_ack, port_ready, tx_code, ec_code})) begin
        if (errors < 20) begin
          $display("cycle %0d: unknown output, tap_ack %b port_ready %b tx_code %h ec_code %h", cycle, tap_ack,
                   port_ready, tx_code, ec_code);
        end
        errors++;
      end else if (in_reset && (port_ready || tap_ack || tx_code != {4{10'(tx_reset_code)}} || ec_code != 0)) begin
        $display("cycle %0d: active output in reset, tap_ack %b port_ready %b tx_code %h ec_code %h", cycle, tap_ack,
                 port_ready, tx_code, ec_code);
        errors++;
      end
    end
  end

endmodule
