`timescale 1ns / 1ps

module aec_tb;

  import aec_pkg::*;
  import aec_model_pkg::*;

  localparam int MAX_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  logic clk_core;
  logic scan_clk;
  logic rst_n;
  logic axi_rst_n;
  logic div_start;
  logic scan_mode;
  logic scan_en;
  logic [17:0] scan_in;
  wire [17:0] scan_out;
  logic [7:0] sym_p0;
  logic [7:0] sym_p1;
  logic [7:0] sym_p2;
  logic [7:0] sym_p3;
  logic [11:0] res_p0;
  logic [11:0] res_p1;
  logic [11:0] res_p2;
  logic [11:0] res_p3;
  wire [39:0] tx_code_p0;
  wire [39:0] tx_code_p1;
  wire [39:0] tx_code_p2;
  wire [39:0] tx_code_p3;
  wire [31:0] ec_code_p0;
  wire [31:0] ec_code_p1;
  wire [31:0] ec_code_p2;
  wire [31:0] ec_code_p3;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  aec_top dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .div_start(div_start),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_p0(sym_p0),
    .sym_p1(sym_p1),
    .sym_p2(sym_p2),
    .sym_p3(sym_p3),
    .res_p0(res_p0),
    .res_p1(res_p1),
    .res_p2(res_p2),
    .res_p3(res_p3),
    .tx_code_p0(tx_code_p0),
    .tx_code_p1(tx_code_p1),
    .tx_code_p2(tx_code_p2),
    .tx_code_p3(tx_code_p3),
    .ec_code_p0(ec_code_p0),
    .ec_code_p1(ec_code_p1),
    .ec_code_p2(ec_code_p2),
    .ec_code_p3(ec_code_p3),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  typedef struct packed {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
  } access_t;

  typedef enum int {MASTER_IDLE, MASTER_ADDR, MASTER_HAND, MASTER_RESP, MASTER_TAKEN} master_state_t;

  real period_ns;
  string test;
  int fault_word;
  int seed;

  aec_model model;
  pins_t drive;
  pins_t applied;
  outs_t seen;
  int cycle;
  int check_from;
  int mismatches;
  int failures;
  int reported;

  // register master
  access_t queue [$];
  access_t current;
  master_state_t master_state;
  bit random_ready;
  int handshake_edge;
  bit [1:0] last_resp;
  bit [31:0] last_rdata;
  bit last_dropped;

  // stimulus
  int sym_mode [4];
  bit [7:0] sym_fixed [4];
  int res_mode [4];
  bit [11:0] res_fixed [4];
  bit [7:0] sym_sent [4][HISTORY_CYCLES];
  bit [31:0] ec_history [4][RECENT];
  int near_echo [4][16];
  int far_echo [4][8];
  int far_echo_delay [4];
  int loop_delay [4];

  // receive latencies of the echo channel, in symbols: one under 16 and steps of one across several snapshots
  localparam int LOOP_DELAYS [4] = '{24, 37, 77, 128};

  // sustained rate
  int rate_from;
  int rate_to;
  int rate_good [4];

  localparam int SYM_RANDOM = 0;
  localparam int SYM_FIXED = 1;
  localparam int RES_ZERO = 0;
  localparam int RES_LOOP = 1;
  localparam int RES_FIXED = 2;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(period_ns * 1.0 * (MAX_CYCLES + 1000));
    $display("watchdog: no end after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit [11:0] port_base(int p);
    return PORT_BASE + PORT_STRIDE * p;
  endfunction

  function automatic bit [11:0] tap_addr(int p, int k);
    return port_base(p) + REG_TAP_BASE + 4 * k;
  endfunction

  function automatic int signed_ec(bit [7:0] code);
    return int'(signed'(code));
  endfunction

  function automatic int lms_word(int mu, int delay, int dead_zone);
    return (dead_zone << 16) | (delay << 8) | mu;
  endfunction

  function void fail(string what);
    failures++;
    $display("CHECK FAIL cycle %0d: %s", cycle, what);
  endfunction

  function void compare_field(string name, logic [63:0] expected, logic [63:0] got);
    if (got !== expected) begin
      mismatches++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("MISMATCH cycle %0d %s expected 0x%0h seen 0x%0h (access %s 0x%03h data 0x%08h)", cycle, name, expected, got,
                 current.write ? "write" : "read", current.addr, current.data);
      end
    end
  endfunction

  function void sample_outputs();
    seen.tx[0] = tx_code_p0;
    seen.tx[1] = tx_code_p1;
    seen.tx[2] = tx_code_p2;
    seen.tx[3] = tx_code_p3;
    seen.ec[0] = ec_code_p0;
    seen.ec[1] = ec_code_p1;
    seen.ec[2] = ec_code_p2;
    seen.ec[3] = ec_code_p3;
    seen.awready = s_axi_awready;
    seen.wready = s_axi_wready;
    seen.bvalid = s_axi_bvalid;
    seen.bresp = s_axi_bresp;
    seen.arready = s_axi_arready;
    seen.rvalid = s_axi_rvalid;
    seen.rresp = s_axi_rresp;
    seen.rdata = s_axi_rdata;
  endfunction

  function void compare_outputs();
    outs_t expected;
    bit good;
    expected = model.predicted;
    for (int p = 0; p < 4; p++) begin
      good = (seen.tx[p] === expected.tx[p]) && (seen.ec[p] === expected.ec[p]);
      compare_field($sformatf("tx_code_p%0d", p), 64'(expected.tx[p]), 64'(seen.tx[p]));
      compare_field($sformatf("ec_code_p%0d", p), 64'(expected.ec[p]), 64'(seen.ec[p]));
      if (good && cycle >= rate_from && cycle < rate_to && model.codes_valid(p, cycle))
        rate_good[p]++;
    end
    compare_field("s_axi_awready", 64'(expected.awready), 64'(seen.awready));
    compare_field("s_axi_wready", 64'(expected.wready), 64'(seen.wready));
    compare_field("s_axi_arready", 64'(expected.arready), 64'(seen.arready));
    compare_field("s_axi_bvalid", 64'(expected.bvalid), 64'(seen.bvalid));
    compare_field("s_axi_rvalid", 64'(expected.rvalid), 64'(seen.rvalid));
    if (expected.bvalid)
      compare_field("s_axi_bresp", 64'(expected.bresp), 64'(seen.bresp));
    if (expected.rvalid) begin
      compare_field("s_axi_rresp", 64'(expected.rresp), 64'(seen.rresp));
      if (expected.rresp == RESP_OKAY)
        compare_field("s_axi_rdata", 64'(expected.rdata), 64'(seen.rdata));
    end
  endfunction

  // register master, acts just after half edges
  function void master_present();
    current = queue.pop_front();
    if (current.write) begin
      drive.awaddr = current.addr;
      drive.wdata = current.data;
      drive.wstrb = current.strb;
      drive.awvalid = 1;
      drive.wvalid = 1;
    end else begin
      drive.araddr = current.addr;
      drive.arvalid = 1;
    end
    master_state = MASTER_ADDR;
  endfunction

  function void master_step();
    bit answered;
    bit take;
    if (!model.is_half(cycle))
      return;
    if (!axi_alive() && (master_state == MASTER_HAND || master_state == MASTER_RESP)) begin
      drive.awvalid = 0;
      drive.wvalid = 0;
      drive.arvalid = 0;
      last_dropped = 1;
      master_state = MASTER_TAKEN;
    end
    answered = current.write ? (seen.bvalid === 1'b1) : (seen.rvalid === 1'b1);
    if (master_state == MASTER_ADDR) begin
      if (current.write ? (seen.awready === 1'b1 && seen.wready === 1'b1) : (seen.arready === 1'b1))
        master_state = MASTER_HAND;
    end else if (master_state == MASTER_HAND) begin
      handshake_edge = cycle;
      drive.awvalid = 0;
      drive.wvalid = 0;
      drive.arvalid = 0;
      master_state = MASTER_RESP;
    end
    if (master_state == MASTER_RESP && answered) begin
      take = random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
      drive.bready = current.write ? take : 1'b1;
      drive.rready = current.write ? 1'b1 : take;
      if (take) begin
        last_resp = current.write ? seen.bresp : seen.rresp;
        last_rdata = seen.rdata;
        last_dropped = 0;
        master_state = MASTER_TAKEN;
      end
      return;
    end
    if (master_state == MASTER_TAKEN) begin
      master_state = MASTER_IDLE;
    end
    if (master_state == MASTER_IDLE && queue.size() > 0)
      master_present();
  endfunction

  // slave reset reached the register port at this half edge
  function bit axi_alive();
    return model.axi_rst_seen[(cycle - 6) & (RECENT - 1)];
  endfunction

  // stimulus
  function bit [11:0] loop_residual(int p, int sample_edge);
    int m;
    int cm;
    int echo;
    int replica;
    int value;
    bit [7:0] sym;
    m = 4 * sample_edge - loop_delay[p];
    cm = m >>> 2;
    if (cm + 5 > cycle || cm < 40)
      return 0;
    echo = 0;
    for (int k = 0; k < 16; k++) begin
      sym = sym_sent[p][((m - k) >>> 2) & (HISTORY_CYCLES - 1)];
      echo += near_echo[p][k] * level(sym[2 * ((m - k) & 3) +: 2]);
    end
    for (int k = 0; k < 8; k++) begin
      int j;
      j = m - far_echo_delay[p] - k;
      if (j >= 0) begin
        sym = sym_sent[p][(j >>> 2) & (HISTORY_CYCLES - 1)];
        echo += far_echo[p][k] * level(sym[2 * (j & 3) +: 2]);
      end
    end
    replica = signed_ec(ec_history[p][(cm + 5) & (RECENT - 1)][8 * (m & 3) +: 8]);
    value = 8 * (echo - replica) + $urandom_range(0, 8) - 4;
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value[11:0];
  endfunction

  function void stimulus();
    for (int p = 0; p < 4; p++) begin
      drive.sym[p] = (sym_mode[p] == SYM_FIXED) ? sym_fixed[p] : 8'($urandom);
      sym_sent[p][(cycle + 1) & (HISTORY_CYCLES - 1)] = drive.sym[p];
      case (res_mode[p])
        RES_LOOP: drive.res[p] = loop_residual(p, cycle + 1);
        RES_FIXED: drive.res[p] = res_fixed[p];
        default: drive.res[p] = 0;
      endcase
    end
  endfunction

  function void apply_pins();
    rst_n = drive.rst_n;
    axi_rst_n = drive.axi_rst_n;
    div_start = drive.div_start;
    sym_p0 = drive.sym[0];
    sym_p1 = drive.sym[1];
    sym_p2 = drive.sym[2];
    sym_p3 = drive.sym[3];
    res_p0 = drive.res[0];
    res_p1 = drive.res[1];
    res_p2 = drive.res[2];
    res_p3 = drive.res[3];
    s_axi_awaddr = drive.awaddr;
    s_axi_awvalid = drive.awvalid;
    s_axi_wdata = drive.wdata;
    s_axi_wstrb = drive.wstrb;
    s_axi_wvalid = drive.wvalid;
    s_axi_bready = drive.bready;
    s_axi_araddr = drive.araddr;
    s_axi_arvalid = drive.arvalid;
    s_axi_rready = drive.rready;
  endfunction

  event ticked;

  always @(negedge clk_core) begin
    cycle++;
    sample_outputs();
    model.step(cycle, applied, seen);
    if (cycle >= check_from)
      compare_outputs();
    for (int p = 0; p < 4; p++)
      ec_history[p][cycle & (RECENT - 1)] = $isunknown(seen.ec[p]) ? '0 : seen.ec[p];
    master_step();
    stimulus();
    apply_pins();
    applied = drive;
    if (cycle > MAX_CYCLES) begin
      $display("watchdog: cycle limit %0d reached", MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    ->ticked;
  end

  task automatic tick();
    @(ticked);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) tick();
  endtask

  function void post(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    access_t access;
    access.write = write;
    access.addr = addr;
    access.data = data;
    access.strb = strb;
    queue.push_back(access);
  endfunction

  function bit master_idle();
    return queue.size() == 0 && master_state == MASTER_IDLE;
  endfunction

  task automatic wait_idle();
    int limit;
    limit = cycle + 400;
    while (!master_idle()) begin
      tick();
      if (cycle > limit) begin
        fail("register access never finished");
        return;
      end
    end
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    post(1, addr, data, strb);
    wait_idle();
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    post(0, addr, 0);
    wait_idle();
    data = last_rdata;
  endtask

  task automatic expect_resp(bit [1:0] resp, string what);
    if (last_dropped || last_resp !== resp)
      fail($sformatf("%s answered %0d, wanted %0d", what, last_resp, resp));
  endtask

  task automatic wait_save_done(int p);
    bit [31:0] status;
    int limit;
    limit = cycle + 1200;
    do begin
      wait_cycles(16);
      read_reg(port_base(p) + REG_SAVE_STATUS, status);
    end while (status[0] && cycle < limit);
    if (status[0])
      fail($sformatf("port %0d save or restore still busy", p));
  endtask

  // start-up: dividers while both resets are held, then release
  task automatic start_up(bit hold_datapath);
    drive = '0;
    drive.wstrb = 4'hf;
    drive.bready = 1;
    drive.rready = 1;
    drive.div_start = 1;
    apply_pins();
    applied = drive;
    tick();
    drive.div_start = 0;
    repeat (18) tick();
    drive.axi_rst_n = 1;
    drive.rst_n = !hold_datapath;
    check_from = cycle + 1;
  endtask

  // adaptation stays off for 36 cycles after LMS_DELAY changes, as the interface requires
  task automatic config_loop(int p, bit [1:0] far_en, int delay0, int delay1, int mu);
    write_reg(port_base(p) + REG_CTRL, {30'd0, far_en});
    write_reg(port_base(p) + REG_LMS, lms_word(mu, loop_delay[p] - 1, 24));
    write_reg(port_base(p) + REG_FAR0_DELAY, delay0);
    write_reg(port_base(p) + REG_FAR1_DELAY, delay1);
    far_echo_delay[p] = delay0 + 4;
    wait_cycles(40);
    write_reg(port_base(p) + REG_CTRL, {25'd0, 3'b111, 2'd0, far_en});
  endtask

  task automatic set_echo(int p);
    for (int k = 0; k < 16; k++)
      near_echo[p][k] = (k < 6) ? int'($urandom_range(0, 24)) - 12 : int'($urandom_range(0, 4)) - 2;
    for (int k = 0; k < 8; k++)
      far_echo[p][k] = int'($urandom_range(0, 8)) - 4;
    loop_delay[p] = LOOP_DELAYS[p];
  endtask

  // reset cases: tap accesses and restores back to back
  int burst_toggle;

  task automatic post_burst(int port_mask);
    int p;
    int k;
    do
      p = $urandom_range(0, 3);
    while (!port_mask[p]);
    burst_toggle++;
    case (burst_toggle % 4)
      1, 3: begin
        k = $urandom_range(0, TAPS - 1);
        if ($urandom_range(0, 1))
          post(0, tap_addr(p, k), 0);
        else
          post(1, tap_addr(p, k), model.tap_value(p, k));
      end
      2: post(1, port_base(p) + REG_SAVE_CTRL, 2);
      default: begin
        post(0, REG_STATUS, 0);
        post(0, port_base(p) + REG_SAVE_STATUS, 0);
      end
    endcase
  endtask

  task automatic burst_until(int stop, int port_mask);
    while (cycle < stop) begin
      if (master_idle() && cycle + 24 < stop)
        post_burst(port_mask);
      tick();
    end
  endtask

  // first half edge whose status view shows a port ready again, R being the last reset edge
  function int first_access_edge(int last_reset_edge);
    int h;
    h = model.first_quarter(last_reset_edge + 3) + 3;
    while (!model.is_half(h))
      h++;
    return h;
  endfunction

  // present an access so that its handshake falls on half edge h
  task automatic access_at(int h, bit write, bit [11:0] addr, bit [31:0] data);
    while (cycle < h - 5)
      tick();
    if (!master_idle())
      fail("master busy before a timed access");
    post(write, addr, data);
    wait_idle();
    if (handshake_edge != h)
      fail($sformatf("timed access took handshake %0d, wanted %0d", handshake_edge, h));
  endtask

  // first access of a port after a reset, rotating over the kinds
  task automatic first_access(int h, int p, int kind);
    case (kind % 4)
      0: access_at(h, 1, tap_addr(p, 3 + 8 * p), 32'h000f_ff00 - p);
      1: access_at(h, 0, tap_addr(p, TAPS - 1 - 5 * p), 0);
      2: access_at(h, 1, port_base(p) + REG_SAVE_CTRL, 1);
      default: access_at(h, 1, port_base(p) + REG_SAVE_CTRL, 2);
    endcase
  endtask

  // tap read whose handshake falls on the half edge at which rst_n is first sampled low
  task automatic read_into_reset(int p, int k);
    post(0, tap_addr(p, k), 0);
    while (master_state != MASTER_HAND)
      tick();
    drive.rst_n = 0;
    wait_idle();
    expect_resp(RESP_SLVERR, $sformatf("tap read of port %0d stopped by rst_n", p));
  endtask

  task automatic all_loop();
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SYM_RANDOM;
      res_mode[p] = RES_LOOP;
    end
  endtask

  // tests

  task automatic measure_latencies();
    int marker;
    int seen_at [4];
    int tx_latency;
    int ec_latency;
    int loop_latency;
    bit [39:0] tx_base [4];
    bit [31:0] ec_base [4];
    bit [31:0] data;

    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SYM_FIXED;
      sym_fixed[p] = 8'h00;
      res_mode[p] = RES_ZERO;
    end
    for (int p = 0; p < 4; p++)
      write_reg(tap_addr(p, 0), 160);
    wait_cycles(20);

    // transmit and cancellation latency from one marker symbol
    for (int p = 0; p < 4; p++) begin
      tx_base[p] = seen.tx[p];
      ec_base[p] = seen.ec[p];
      sym_fixed[p] = 8'h02;
      seen_at[p] = -1;
    end
    tick();
    marker = cycle;
    for (int p = 0; p < 4; p++)
      sym_fixed[p] = 8'h00;
    tx_latency = 0;
    ec_latency = 0;
    for (int n = 0; n < 12; n++) begin
      tick();
      for (int p = 0; p < 4; p++) begin
        if (seen.tx[p][9:0] !== tx_base[p][9:0] && seen_at[p] < 0)
          seen_at[p] = cycle - marker;
        if (seen.ec[p][7:0] !== ec_base[p][7:0] && ec_latency == 0)
          ec_latency = cycle - marker;
      end
    end
    tx_latency = seen_at[0];
    for (int p = 1; p < 4; p++)
      if (seen_at[p] != tx_latency)
        fail($sformatf("port %0d transmit latency %0d against %0d", p, seen_at[p], tx_latency));
    if (tx_latency != 6 || ec_latency != 6)
      fail($sformatf("code latency %0d and %0d, wanted 6", tx_latency, ec_latency));
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    $display("FIGURE ec_latency_cycles %0d", ec_latency);

    // lone residuals, first in the phase that is not used, then in the used one
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_LMS, lms_word(2, 23, 100));
      write_reg(port_base(p) + REG_CTRL, 32'h10);
    end
    wait_cycles(12);
    for (int phase = 0; phase < 2; phase++) begin
      while (!(model.is_half(cycle + 2) && (model.is_quarter(cycle + 2) == phase)))
        tick();
      for (int p = 0; p < 4; p++) begin
        ec_base[p] = seen.ec[p];
        res_mode[p] = RES_FIXED;
        res_fixed[p] = 12'd1000;
        seen_at[p] = -1;
      end
      tick();
      marker = cycle;
      for (int p = 0; p < 4; p++)
        res_mode[p] = RES_ZERO;
      for (int n = 0; n < 24; n++) begin
        tick();
        for (int p = 0; p < 4; p++)
          if (seen.ec[p] !== ec_base[p] && seen_at[p] < 0)
            seen_at[p] = cycle - marker;
      end
      for (int p = 0; p < 4; p++)
        if (phase == 0 && seen_at[p] >= 0)
          fail($sformatf("port %0d: residual at a half edge off the quarter changed a code after %0d cycles", p, seen_at[p]));
        else if (phase == 1 && seen_at[p] != 10)
          fail($sformatf("port %0d: lone residual changed a code after %0d cycles, wanted 10", p, seen_at[p]));
    end
    loop_latency = seen_at[0];
    for (int p = 1; p < 4; p++)
      if (seen_at[p] > loop_latency)
        loop_latency = seen_at[p];
    $display("FIGURE loop_latency_cycles %0d", loop_latency);
    for (int p = 0; p < 4; p++)
      write_reg(port_base(p) + REG_CTRL, 0);
  endtask

  task automatic run_workload();
    int low;
    int window;
    real rate;
    start_up(0);
    wait_cycles(30);
    measure_latencies();
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      config_loop(p, 2'b11, 160 + 24 * p, 420 + 40 * p, 3);
    end
    all_loop();
    wait_cycles(200);
    window = 2400;
    rate_from = cycle + 1;
    rate_to = rate_from + window;
    wait_cycles(window);
    low = rate_good[0];
    for (int p = 1; p < 4; p++)
      if (rate_good[p] < low)
        low = rate_good[p];
    rate = 4.0 * low / window;
    $display("FIGURE symbols_per_cycle %0.3f", rate);
    if (low != window)
      fail("a port did not sustain four symbols per cycle");

    // step size changed while adapting, at both phases of the quarter period
    for (int n = 0; n < 12; n++) begin
      int p;
      p = n % 4;
      write_reg(port_base(p) + REG_LMS, lms_word(1 + n % 5, loop_delay[p] - 1, 24));
      wait_cycles($urandom_range(1, 9));
    end
    wait_cycles(60);
  endtask

  task automatic workload_setup();
    start_up(0);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      config_loop(p, 2'b11, 100 + 8 * p, 300 + 12 * p, 3);
    end
    all_loop();
    wait_cycles(200);
  endtask

  task automatic run_reset_core();
    int assert_cycle;
    int release_cycle;
    int h;
    bit [31:0] data;
    workload_setup();
    write_reg(port_base(1) + REG_SAVE_CTRL, 1);
    wait_save_done(1);
    write_reg(port_base(1) + REG_SAVE_CTRL, 2);
    expect_resp(RESP_OKAY, "restore of port 1");
    write_reg(port_base(0) + REG_SAVE_CTRL, 1);
    expect_resp(RESP_OKAY, "save of port 0");
    wait_cycles(90);

    for (int p = 0; p < 4; p++)
      res_mode[p] = RES_ZERO;
    drive.rst_n = 0;
    tick();
    assert_cycle = cycle;
    burst_until(assert_cycle + 24, 4'hf);
    drive.rst_n = 1;
    tick();
    release_cycle = cycle;
    h = first_access_edge(release_cycle + 1 + 2);
    burst_until(h - 6, 4'hf);
    wait_idle();
    access_at(h, 1, tap_addr(0, 3), 32'h000f_ff00);
    expect_resp(RESP_OKAY, "tap write in the first ready cycle");
    burst_until(release_cycle + 40, 4'hf);
    wait_idle();

    // every port: restore and save stopped by rst_n, then a first ready access
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_SAVE_CTRL, 1);
      wait_save_done(p);
      write_reg(port_base(p) + REG_SAVE_CTRL, 2);
      expect_resp(RESP_OKAY, "restore before rst_n");
      write_reg(port_base((p + 1) % 4) + REG_SAVE_CTRL, 1);
      expect_resp(RESP_OKAY, "save before rst_n");
      wait_cycles(20 + 16 * p);
      drive.rst_n = 0;
      burst_until(cycle + 20, 4'hf);
      wait_idle();
      drive.rst_n = 1;
      tick();
      release_cycle = cycle;
      h = first_access_edge(release_cycle + 1 + 2);
      burst_until(h - 6, 4'hf);
      wait_idle();
      first_access(h, p, p % 3);
      expect_resp(RESP_OKAY, "access in the first ready cycle");
      burst_until(cycle + 40, 1 << p);
      wait_idle();
      wait_save_done(p);
    end

    all_loop();
    wait_cycles(100);
    read_reg(tap_addr(0, 3), data);
    for (int p = 0; p < 2; p++) begin
      read_reg(port_base(p) + REG_SAVE_STATUS, data);
      if (data[1:0] != 0)
        fail($sformatf("port %0d SAVE_STATUS 0x%0h after rst_n", p, data));
      write_reg(port_base(p) + REG_SAVE_CTRL, 2);
      expect_resp(RESP_SLVERR, "restore after rst_n");
    end
    wait_cycles(60);
  endtask

  task automatic run_reset_soft();
    bit stop_save;
    int h;
    bit [31:0] data;
    workload_setup();
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_SAVE_CTRL, 1);
      wait_save_done(p);
    end

    // each port alone, a restore or a save stopped by its soft reset
    for (int p = 0; p < 4; p++) begin
      stop_save = p % 2;
      write_reg(port_base(p) + REG_SAVE_CTRL, stop_save ? 1 : 2);
      expect_resp(RESP_OKAY, "operation before the soft reset");
      wait_cycles(stop_save ? 40 + 20 * p : 120);
      res_mode[p] = RES_ZERO;
      write_reg(REG_SOFT_RESET, 1 << p);
      burst_until(cycle + 30, 1 << p);
      wait_idle();
      read_reg(REG_STATUS, data);
      if (data[3:0] != (4'hf ^ 4'(1 << p)))
        fail($sformatf("STATUS 0x%0h during the soft reset of port %0d", data, p));
      read_reg(port_base(p) + REG_SAVE_STATUS, data);
      if (data[1:0] != {!stop_save, 1'b0})
        fail($sformatf("port %0d SAVE_STATUS 0x%0h after a stopped %s", p, data, stop_save ? "save" : "restore"));
      write_reg(REG_SOFT_RESET, 0);
      h = first_access_edge(handshake_edge + 2);
      burst_until(h - 6, 1 << p);
      wait_idle();
      first_access(h, p, stop_save ? (p == 1 ? 1 : 0) : 3);
      expect_resp(RESP_OKAY, "access in the first ready cycle");
      burst_until(cycle + 16, 1 << p);
      wait_idle();
      wait_save_done(p);
      if (stop_save) begin
        write_reg(port_base(p) + REG_SAVE_CTRL, 2);
        expect_resp(RESP_SLVERR, "restore after a stopped save");
      end
      res_mode[p] = RES_LOOP;
      for (int k = p; k < TAPS; k += 7)
        read_reg(tap_addr(p, k), data);
      wait_cycles(40);
    end
    read_reg(port_base(2) + REG_SAVE_STATUS, data);
    if (data[1] != 1)
      fail("SAVE_VALID lost by the soft reset");
    wait_cycles(60);
  endtask

  // a hung register port is freed with axi_rst_n, so the next port is still tested
  task automatic run_reset_read();
    bit [31:0] data_seen;
    start_up(0);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      config_loop(p, 2'b11, 100 + 8 * p, 300 + 12 * p, 3);
    end
    all_loop();
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      res_mode[p] = RES_ZERO;

    for (int p = 0; p < 4; p++) begin
      random_ready = 1;
      read_into_reset(p, 9 * p + 2);
      random_ready = 0;
      wait_cycles(12);
      drive.rst_n = 1;
      if (!master_idle()) begin
        drive.axi_rst_n = 0;
        wait_cycles(12);
        drive.axi_rst_n = 1;
        wait_cycles(12);
      end
      wait_cycles(40);
      read_reg(REG_STATUS, data_seen);
      for (int k = 0; k < TAPS; k += 13)
        read_reg(tap_addr(p, k), data_seen);
    end
    wait_cycles(40);
  endtask

  task automatic run_reset_axi();
    bit [31:0] data;
    int release_cycle;
    start_up(0);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      write_reg(port_base(p) + REG_FAR0_DELAY, 90 + 20 * p);
      write_reg(port_base(p) + REG_FAR1_DELAY, 200 + 30 * p);
      write_reg(port_base(p) + REG_CTRL, 32'h03);
      write_reg(port_base(p) + REG_EC_SCALE, 1);
      for (int k = 0; k < TAPS; k += 11)
        write_reg(tap_addr(p, k), $urandom_range(0, 65535) - 32768);
    end
    all_loop();
    write_reg(port_base(3) + REG_SAVE_CTRL, 1);
    wait_save_done(3);
    for (int k = 0; k < TAPS; k += 5)
      write_reg(tap_addr(3, k), 1000 * k);
    write_reg(port_base(3) + REG_SAVE_CTRL, 2);
    wait_cycles(80);

    drive.axi_rst_n = 0;
    burst_until(cycle + 24, 4'h7);
    drive.axi_rst_n = 1;
    tick();
    release_cycle = cycle;
    burst_until(release_cycle + 24, 4'h7);
    wait_idle();
    read_reg(REG_SOFT_RESET, data);
    for (int p = 0; p < 4; p++) begin
      read_reg(port_base(p) + REG_CTRL, data);
      read_reg(port_base(p) + REG_FAR0_DELAY, data);
      read_reg(port_base(p) + REG_LMS, data);
      read_reg(port_base(p) + REG_TX_LEVEL_HIGH, data);
    end
    wait_save_done(3);
    for (int k = 0; k < TAPS; k += 5)
      read_reg(tap_addr(3, k), data);
    wait_cycles(40);
  endtask

  task automatic run_far();
    int delays [3] = '{96, 99, 127};
    int one_tap [4] = '{NEAR_TAPS + 5, NEAR_TAPS + FAR_TAPS, NEAR_TAPS + FAR_TAPS - 1, TAPS - 3};
    int one_value [4] = '{3000, -2500, 1700, -4000};
    int other_tap [4] = '{TAPS - 1, NEAR_TAPS, TAPS - 8, NEAR_TAPS + 2};
    int other_value [4] = '{-1900, 2200, -3100, 2600};
    int values [5] = '{0, FAR_DELAY_MIN - 1, FAR_DELAY_MIN, FAR_DELAY_MAX, 4095};
    start_up(0);
    wait_cycles(30);

    // one tap in each far window, adaptation off, across word boundaries
    // EC_SHIFT 4 keeps the codes out of saturation, so every span symbol shows in them
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SYM_RANDOM;
      res_mode[p] = RES_ZERO;
      write_reg(tap_addr(p, one_tap[p]), one_value[p]);
      write_reg(tap_addr(p, other_tap[p]), other_value[p]);
      write_reg(port_base(p) + REG_EC_SCALE, 4);
      write_reg(port_base(p) + REG_CTRL, 32'h03);
    end
    foreach (delays[n]) begin
      for (int p = 0; p < 4; p++) begin
        write_reg(port_base(p) + REG_FAR0_DELAY, delays[n] + 32 * p);
        write_reg(port_base(p) + REG_FAR1_DELAY, delays[n] + 32 * (3 - p));
      end
      wait_cycles(44);
    end

    // windows off and on again while adapting
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_EC_SCALE, 0);
      set_echo(p);
      config_loop(p, 2'b11, 150 + 8 * p, 300 + 16 * p, 3);
    end
    all_loop();
    wait_cycles(150);
    for (int n = 0; n < 10; n++) begin
      int p;
      bit [1:0] off;
      p = n % 4;
      off = 2'($urandom_range(1, 3));
      write_reg(port_base(p) + REG_CTRL, {25'd0, 3'b111, 2'd0, ~off});
      wait_cycles($urandom_range(0, 24));
      write_reg(port_base(p) + REG_CTRL, 32'h73);
      wait_cycles($urandom_range(0, 30));
    end
    wait_cycles(40);

    // delay writes around the range
    foreach (values[n]) begin
      write_reg(port_base(0) + REG_FAR0_DELAY, values[n]);
      expect_resp((values[n] < FAR_DELAY_MIN || values[n] > FAR_DELAY_MAX) ? RESP_SLVERR : RESP_OKAY, "delay write");
      write_reg(port_base(1) + REG_FAR1_DELAY, values[n]);
      wait_cycles(40);
    end
    write_reg(port_base(0) + REG_FAR0_DELAY, FAR_DELAY_MIN);
    wait_cycles(40);
  endtask

  task automatic push_taps(bit [7:0] symbols, int residual, int cycles);
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SYM_FIXED;
      sym_fixed[p] = symbols;
      res_mode[p] = RES_FIXED;
      res_fixed[p] = 12'(residual);
    end
    wait_cycles(cycles);
  endtask

  task automatic write_extremes(int first, bit [19:0] value);
    for (int p = 0; p < 4; p++)
      for (int k = first; k < TAPS; k += FAR_TAPS)
        write_reg(tap_addr(p, k), 32'(signed'(value)));
  endtask

  task automatic read_group_ends();
    bit [31:0] data;
    int ends [6] = '{0, NEAR_TAPS - 1, NEAR_TAPS, NEAR_TAPS + FAR_TAPS - 1, NEAR_TAPS + FAR_TAPS, TAPS - 1};
    for (int p = 0; p < 4; p++)
      foreach (ends[n])
        read_reg(tap_addr(p, ends[n]), data);
  endtask

  task automatic run_saturation();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_CTRL, 0);
      write_reg(port_base(p) + REG_EC_SCALE, 15);
      write_reg(port_base(p) + REG_FAR0_DELAY, FAR_DELAY_MIN + 4 * p);
      write_reg(port_base(p) + REG_FAR1_DELAY, FAR_DELAY_MIN + 33 + 4 * p);
    end
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_LMS, lms_word(12 + p, 23, 0));
      write_reg(port_base(p) + REG_CTRL, 32'h73);
    end

    // level 3 steps, up to the top and down to the bottom
    push_taps(8'haa, 1000, 100);
    read_group_ends();
    push_taps(8'haa, -1000, 60);
    write_extremes(5, 20'h80000);
    wait_cycles(40);
    read_group_ends();

    // level 1 steps, with writes of the limit that the step pushes against
    push_taps(8'hff, 1000, 60);
    write_extremes(2, 20'h7ffff);
    wait_cycles(100);
    read_group_ends();
    push_taps(8'h55, 1000, 60);
    write_extremes(3, 20'h80000);
    wait_cycles(100);
    read_group_ends();
    push_taps(8'h00, -1000, 10);
    write_extremes(4, 20'h7ffff);
    wait_cycles(80);
    read_group_ends();

    // random symbols, the residual sign turning over
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < 4; p++) begin
        sym_mode[p] = SYM_RANDOM;
        res_fixed[p] = (n % 2) ? -12'd700 : 12'd700;
      end
      wait_cycles(50);
    end
    read_group_ends();

    // the limits through the store
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_CTRL, 0);
      write_reg(tap_addr(p, 2 * p), 20'h7ffff);
      write_reg(tap_addr(p, 2 * p + 1), 32'hfff8_0000);
      write_reg(port_base(p) + REG_SAVE_CTRL, 1);
    end
    for (int p = 0; p < 4; p++)
      wait_save_done(p);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < TAPS; k += 5)
        write_reg(tap_addr(p, k), 0);
      write_reg(port_base(p) + REG_SAVE_CTRL, 2);
    end
    for (int p = 0; p < 4; p++)
      wait_save_done(p);
    read_group_ends();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++)
        read_reg(tap_addr(p, k), data);
  endtask

  task automatic run_save();
    bit [31:0] data;
    start_up(0);
    write_reg(port_base(0) + REG_SAVE_CTRL, 2);
    expect_resp(RESP_SLVERR, "restore before any save");
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      config_loop(p, 2'b11, 120 + 8 * p, 260 + 12 * p, 3);
    end
    all_loop();
    wait_cycles(300);

    // save while adapting, and accesses while busy
    write_reg(port_base(0) + REG_SAVE_CTRL, 1);
    write_reg(port_base(1) + REG_SAVE_CTRL, 1);
    write_reg(tap_addr(0, 4), 77);
    expect_resp(RESP_SLVERR, "tap write while saving");
    write_reg(port_base(0) + REG_SAVE_CTRL, 1);
    expect_resp(RESP_SLVERR, "save while saving");
    read_reg(tap_addr(1, 40), data);
    read_reg(port_base(0) + REG_SAVE_STATUS, data);
    wait_save_done(0);
    wait_save_done(1);

    // restore over changed taps
    for (int k = 0; k < 6; k++)
      write_reg(tap_addr(0, 3 * k), $urandom_range(0, 200000) - 100000);
    write_reg(port_base(0) + REG_SAVE_CTRL, 2);
    expect_resp(RESP_OKAY, "restore of port 0");
    wait_save_done(0);
    for (int k = 0; k < TAPS; k += 3)
      read_reg(tap_addr(0, k), data);

    // restore with far window 1 off and adaptation off
    write_reg(port_base(1) + REG_CTRL, 32'h01);
    for (int k = 32; k < 48; k += 2)
      write_reg(tap_addr(1, k), 12345);
    write_reg(port_base(1) + REG_SAVE_CTRL, 2);
    wait_save_done(1);
    for (int k = 32; k < 48; k++)
      read_reg(tap_addr(1, k), data);

    // control values
    write_reg(port_base(2) + REG_SAVE_CTRL, 0);
    expect_resp(RESP_SLVERR, "SAVE_CTRL 0");
    write_reg(port_base(2) + REG_SAVE_CTRL, 3);
    expect_resp(RESP_SLVERR, "SAVE_CTRL 3");
    write_reg(port_base(2) + REG_SAVE_CTRL, 7);
    expect_resp(RESP_SLVERR, "SAVE_CTRL 7");
    write_reg(port_base(2) + REG_SAVE_CTRL, 4);
    expect_resp(RESP_OKAY, "SAVE_CTRL 4");
    write_reg(port_base(2) + REG_SAVE_CTRL, 2);
    expect_resp(RESP_SLVERR, "restore of a port never saved");
    wait_cycles(40);

    run_saturation();
    wait_cycles(40);
  endtask

  task automatic run_parity();
    bit [31:0] data;
    start_up(0);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      config_loop(p, 2'b11, 120 + 8 * p, 260 + 12 * p, 3);
    end
    all_loop();
    wait_cycles(150);
    for (int p = 0; p < 4; p++)
      write_reg(port_base(p) + REG_SAVE_CTRL, 1);
    for (int p = 0; p < 4; p++)
      wait_save_done(p);
    for (int p = 0; p < 3; p++) begin
      write_reg(port_base(p) + REG_SAVE_CTRL, 2);
      expect_resp(RESP_OKAY, "restore with a bad word");
      wait_save_done(p);
      read_reg(port_base(p) + REG_SAVE_STATUS, data);
      if (data[2:0] != 3'b110)
        fail($sformatf("port %0d SAVE_STATUS 0x%0h after a restore with a bad word", p, data));
      read_reg(tap_addr(p, fault_word), data);
      write_reg(port_base(p) + REG_SAVE_CTRL, 4);
      read_reg(port_base(p) + REG_SAVE_STATUS, data);
      if (data[2] != 0)
        fail($sformatf("port %0d PARITY_ERROR not cleared", p));
    end
    write_reg(port_base(3) + REG_CTRL, 32'h01);
    write_reg(port_base(3) + REG_SAVE_CTRL, 2);
    wait_cycles(48);
    read_reg(port_base(3) + REG_SAVE_STATUS, data);
    read_reg(tap_addr(3, 40), data);
    wait_cycles(40);
  endtask

  task automatic run_first();
    start_up(1);
    wait_cycles(4);
    for (int p = 0; p < 4; p++) begin
      set_echo(p);
      write_reg(port_base(p) + REG_LMS, lms_word(3, loop_delay[p] - 1, 24));
      write_reg(port_base(p) + REG_FAR0_DELAY, (p % 2) ? FAR_DELAY_MAX : FAR_DELAY_MIN);
      write_reg(port_base(p) + REG_FAR1_DELAY, (p % 2) ? FAR_DELAY_MIN : FAR_DELAY_MAX);
      far_echo_delay[p] = (p % 2) ? FAR_DELAY_MIN + 6 : FAR_DELAY_MAX + 2;
      write_reg(port_base(p) + REG_CTRL, 32'h73);
    end
    all_loop();
    drive.rst_n = 1;
    for (int p = 0; p < 4; p++)
      post(1, port_base(p) + REG_SAVE_CTRL, 2);
    wait_idle();
    expect_resp(RESP_SLVERR, "restore as the first request");
    wait_cycles(1120);
    for (int p = 0; p < 4; p++)
      if (!model.window_valid(p, p % 2 ? 0 : 1, cycle))
        fail($sformatf("port %0d never reached a valid span at the largest delay", p));
  endtask

  task automatic run_regs();
    bit [31:0] data;
    bit [11:0] holes [8] = '{12'h00c, 12'h0fc, 12'h1fc, 12'h224, 12'h2fc, 12'h9fc, 12'ha00, 12'hffc};
    start_up(0);
    wait_cycles(30);
    read_reg(REG_ID, data);
    read_reg(REG_SOFT_RESET, data);
    read_reg(REG_STATUS, data);
    for (int p = 0; p < 4; p++)
      for (int offset = 0; offset <= REG_SAVE_STATUS; offset += 4)
        read_reg(port_base(p) + offset, data);

    // all bits written, the listed ones read back
    random_ready = 1;
    for (int p = 0; p < 4; p++) begin
      write_reg(port_base(p) + REG_LMS, 32'hffff_ffff);
      write_reg(port_base(p) + REG_EC_SCALE, 32'hffff_fff5);
      write_reg(port_base(p) + REG_TX_LEVEL_LOW, 32'hffff_ffff);
      write_reg(port_base(p) + REG_TX_LEVEL_HIGH, 32'h5555_aaaa);
      write_reg(port_base(p) + REG_FAR0_DELAY, 32'hffff_f0c8);
      write_reg(port_base(p) + REG_CTRL, 32'hffff_ff8c);
      for (int offset = 0; offset <= REG_SAVE_STATUS; offset += 4)
        read_reg(port_base(p) + offset, data);
    end
    random_ready = 0;

    // refused accesses
    write_reg(REG_ID, 0);
    expect_resp(RESP_SLVERR, "write to ID");
    write_reg(REG_STATUS, 0);
    expect_resp(RESP_SLVERR, "write to STATUS");
    write_reg(port_base(1) + REG_SAVE_STATUS, 0);
    expect_resp(RESP_SLVERR, "write to SAVE_STATUS");
    write_reg(port_base(1) + REG_EC_SCALE, 2, 4'h7);
    expect_resp(RESP_SLVERR, "write with a partial strobe");
    write_reg(port_base(1) + REG_CTRL, 32'h10, 4'h0);
    foreach (holes[n]) begin
      write_reg(holes[n], 32'h1);
      expect_resp(RESP_SLVERR, "write outside the map");
      read_reg(holes[n], data);
    end
    for (int k = TAPS; k < 64; k += 15) begin
      write_reg(tap_addr(2, k), 5);
      expect_resp(RESP_SLVERR, "tap index beyond the taps");
      read_reg(tap_addr(2, k), data);
    end
    read_reg(tap_addr(2, TAPS - 1), data);

    // scale and levels while codes run
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SYM_RANDOM;
      write_reg(port_base(p) + REG_CTRL, 0);
      write_reg(port_base(p) + REG_EC_SCALE, 0);
      for (int k = 0; k < 16; k += 3)
        write_reg(tap_addr(p, k), $urandom_range(0, 400000) - 200000);
    end
    for (int n = 0; n < 8; n++) begin
      write_reg(port_base(n % 4) + REG_EC_SCALE, $urandom_range(0, 15));
      wait_cycles($urandom_range(0, 5));
      write_reg(port_base((n + 1) % 4) + REG_TX_LEVEL_LOW, $urandom);
      write_reg(port_base((n + 2) % 4) + REG_TX_LEVEL_HIGH, $urandom);
    end
    write_reg(REG_SOFT_RESET, 32'hffff_fff0);
    read_reg(REG_SOFT_RESET, data);
    read_reg(REG_STATUS, data);
    wait_cycles(40);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("store_fault_word=%d", fault_word))
      fault_word = -1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    model = new(fault_word);
    cycle = 0;
    check_from = 1 << 30;
    rate_from = 1 << 30;
    rate_to = 0;
    master_state = MASTER_IDLE;
    for (int p = 0; p < 4; p++) begin
      sym_mode[p] = SYM_FIXED;
      sym_fixed[p] = 0;
      res_mode[p] = RES_ZERO;
      loop_delay[p] = 24;
      far_echo_delay[p] = 200;
    end

    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_soft": run_reset_soft();
      "reset_read": run_reset_read();
      "reset_axi": run_reset_axi();
      "far": run_far();
      "save": run_save();
      "parity": run_parity();
      "first": run_first();
      "regs": run_regs();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (model.errors != 0)
      fail($sformatf("%0d accesses left the protocol", model.errors));
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d cycles, %0d mismatches, %0d failed checks", test, cycle, mismatches, failures);
    if (mismatches == 0 && failures == 0 && check_from < cycle)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
