module reset_xcheck_top_tb;

  logic clk_core;
  logic rst_n;
  logic axi_rst_n;
  logic div_start;
  logic [3:0][7:0] sym;
  logic [3:0][11:0] res;
  logic [3:0][39:0] tx_code;
  logic [3:0][31:0] ec_code;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [3:0] port_ready;
  logic [3:0] tap_ack;

  int div_start_cycle;
  int reset_cycles;
  int errors;
  int cycle;
  bit in_reset;
  bit checking;

  initial begin
    clk_core = 1'b0;
    forever #500ps clk_core = ~clk_core;
  end

  // AXI4-Lite idle but for one read of STATUS
  aec_top u_dut (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .div_start(div_start),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .sym_p0(sym[0]),
    .sym_p1(sym[1]),
    .sym_p2(sym[2]),
    .sym_p3(sym[3]),
    .res_p0(res[0]),
    .res_p1(res[1]),
    .res_p2(res[2]),
    .res_p3(res[3]),
    .tx_code_p0(tx_code[0]),
    .tx_code_p1(tx_code[1]),
    .tx_code_p2(tx_code[2]),
    .tx_code_p3(tx_code[3]),
    .ec_code_p0(ec_code[0]),
    .ec_code_p1(ec_code[1]),
    .ec_code_p2(ec_code[2]),
    .ec_code_p3(ec_code[3]),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h008),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1)
  );

  // partition pins, by instance name in both the RTL and the netlist
  assign port_ready = {u_dut.u_port3.port_ready, u_dut.u_port2.port_ready, u_dut.u_port1.port_ready,
                       u_dut.u_port0.port_ready};
  assign tap_ack = {u_dut.u_port3.tap_ack, u_dut.u_port2.tap_ack, u_dut.u_port1.tap_ack, u_dut.u_port0.tap_ack};

  // stimulus
  // div_start is sampled at core edge div_start_cycle, and both resets stay low for reset_cycles after it.
  initial begin
    int seed;
    bit read_done;

    seed = 7;
    if (!$value$plusargs("div_start_cycle=%d", div_start_cycle)) div_start_cycle = 4;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 12;
    errors = 0;
    checking = 0;
    in_reset = 1;
    read_done = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    div_start = 1'b0;
    s_axi_arvalid = 1'b0;
    sym = '0;
    res = '0;

    for (cycle = 1; cycle <= 120; cycle++) begin
      @(negedge clk_core);
      sym = {$random(seed)};
      res = {$random(seed), $random(seed)};
      div_start = (cycle == div_start_cycle);
      if (cycle == div_start_cycle + 8) begin
        checking = 1;
      end
      if (cycle == div_start_cycle + reset_cycles) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        in_reset = 0;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'hf) begin
          $display("STATUS read gave %h, response %b, expected f and 00", s_axi_rdata, s_axi_rresp);
          errors++;
        end
        read_done = 1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        s_axi_arvalid = 1'b0;
      end
      if (!read_done && !s_axi_arvalid && port_ready === 4'hf) begin
        s_axi_arvalid = 1'b1;
      end
    end

    if (port_ready !== 4'hf) begin
      $display("port_ready is %b at the end, expected 1111", port_ready);
      errors++;
    end
    if (!read_done) begin
      $display("no answer to the STATUS read");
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
      if ($isunknown({port_ready, tap_ack, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                      s_axi_rresp, s_axi_rvalid, tx_code, ec_code})) begin
        if (errors < 20) begin
          $display("cycle %0d: unknown output, port_ready %b tap_ack %b awready %b wready %b bvalid %b bresp %b",
                   cycle, port_ready, tap_ack, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp);
          $display("cycle %0d: arready %b rvalid %b rresp %b", cycle, s_axi_arready, s_axi_rvalid, s_axi_rresp);
        end
        errors++;
      end else if (in_reset && (port_ready != 0 || tap_ack != 0 || s_axi_awready || s_axi_wready || s_axi_bvalid
                                || s_axi_arready || s_axi_rvalid)) begin
        $display("cycle %0d: ready or valid raised in reset", cycle);
        errors++;
      end
    end
  end

endmodule
