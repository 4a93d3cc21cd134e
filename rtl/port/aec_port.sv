module aec_port
  import aec_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  div_start,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [WORD_W-1:0]     hist1_even,
  input  logic [WORD_W-1:0]     hist1_odd,
  input  logic [CTL_W-1:0]      hist1_ctl,
  input  logic [WORD_W-1:0]     hist0_even,
  input  logic [WORD_W-1:0]     hist0_odd,
  input  logic [CTL_W-1:0]      hist0_ctl,
  input  logic [2*LANES-1:0]    sym,
  input  logic [RES_W-1:0]      res,
  input  logic                  cfg_soft_reset,
  input  logic [1:0]            cfg_far_en,
  input  logic [2:0]            cfg_adapt,
  input  logic [3:0]            cfg_mu_shift,
  input  logic [6:0]            cfg_lms_delay,
  input  logic [10:0]           cfg_dead_zone,
  input  logic [3:0]            cfg_ec_shift,
  input  logic [4*TX_W-1:0]     cfg_tx_level,
  input  logic                  tap_req,
  input  logic                  tap_write,
  input  logic [5:0]            tap_addr,
  input  logic [TAP_W-1:0]      tap_wdata,
  output logic                  tap_ack,
  output logic [TAP_W-1:0]      tap_rdata,
  output logic                  port_ready,
  output logic [LANES*TX_W-1:0] tx_code,
  output logic [LANES*EC_W-1:0] ec_code
);

  logic core_clock;
  logic half_clock;
  logic quarter_clock;
  logic [3:0] edge_phase;
  logic reset;
  logic reset_half;
  logic reset_quarter;

  logic soft_reset;
  logic [1:0] far_en;
  logic [6:0] lms_delay;
  logic [10:0] dead_zone;
  logic [3:0] ec_shift;
  logic [4*TX_W-1:0] tx_level;
  logic [2:0] adapt_quarter;
  logic [1:0] far_en_quarter;
  logic [15:0] mu_step_quarter;

  logic [2*LANES-1:0] current;
  logic [2*(NEAR_TAPS-1)-1:0] history;
  logic symbol_valid;
  logic [2*SPAN-1:0] span0;
  logic [2*SPAN-1:0] span1;
  logic [1:0] span_valid;
  logic [TAPS*TAP_W-1:0] taps;
  logic [TAPS*PROD_W-1:0] taps3;
  logic [LANES*SUM_W-1:0] replica;

  // chains are stitched after placement
  assign scan_out = '0;

  port_clocks u_clocks (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .div_start(div_start),
    .scan_mode(scan_mode),
    .soft_reset(soft_reset),
    .core_clock(core_clock),
    .half_clock(half_clock),
    .quarter_clock(quarter_clock),
    .edge_phase(edge_phase),
    .reset(reset),
    .reset_half(reset_half),
    .reset_quarter(reset_quarter),
    .port_ready(port_ready)
  );

  port_config u_config (
    .clock(core_clock),
    .edge_phase(edge_phase),
    .cfg_soft_reset(cfg_soft_reset),
    .cfg_far_en(cfg_far_en),
    .cfg_adapt(cfg_adapt),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_lms_delay(cfg_lms_delay),
    .cfg_dead_zone(cfg_dead_zone),
    .cfg_ec_shift(cfg_ec_shift),
    .cfg_tx_level(cfg_tx_level),
    .soft_reset(soft_reset),
    .far_en(far_en),
    .lms_delay(lms_delay),
    .dead_zone(dead_zone),
    .ec_shift(ec_shift),
    .tx_level(tx_level),
    .adapt_quarter(adapt_quarter),
    .far_en_quarter(far_en_quarter),
    .mu_step_quarter(mu_step_quarter)
  );

  symbol_line u_symbols (
    .clock(core_clock),
    .reset(reset),
    .sym(sym),
    .current(current),
    .history(history),
    .valid(symbol_valid)
  );

  win_align u_window0 (
    .clock(core_clock),
    .reset(reset),
    .scan_en(scan_en),
    .far_enable(far_en[0]),
    .hist_even(hist0_even),
    .hist_odd(hist0_odd),
    .ctl(hist0_ctl),
    .span(span0),
    .span_valid(span_valid[0])
  );

  win_align u_window1 (
    .clock(core_clock),
    .reset(reset),
    .scan_en(scan_en),
    .far_enable(far_en[1]),
    .hist_even(hist1_even),
    .hist_odd(hist1_odd),
    .ctl(hist1_ctl),
    .span(span1),
    .span_valid(span_valid[1])
  );

  fir_replica u_replica (
    .clock(core_clock),
    .reset(reset),
    .current(current),
    .history(history),
    .span0(span0),
    .span1(span1),
    .span_valid(span_valid),
    .taps(taps),
    .taps3(taps3),
    .replica(replica)
  );

  lms u_lms (
    .clock(core_clock),
    .half_clock(half_clock),
    .quarter_clock(quarter_clock),
    .reset(reset),
    .reset_half(reset_half),
    .reset_quarter(reset_quarter),
    .scan_en(scan_en),
    .edge_phase(edge_phase),
    .res(res),
    .dead_zone(dead_zone),
    .lms_delay(lms_delay),
    .adapt_quarter(adapt_quarter),
    .far_en_quarter(far_en_quarter),
    .mu_step_quarter(mu_step_quarter),
    .current(current),
    .history(history),
    .span0(span0),
    .span1(span1),
    .span_valid(span_valid),
    .tap_req(tap_req),
    .tap_write(tap_write),
    .tap_addr(tap_addr),
    .tap_wdata(tap_wdata),
    .tap_ack(tap_ack),
    .tap_rdata(tap_rdata),
    .taps(taps),
    .taps3(taps3)
  );

  code_out u_codes (
    .clock(core_clock),
    .reset(reset),
    .symbol_valid(symbol_valid),
    .history(history),
    .replica(replica),
    .ec_shift(ec_shift),
    .tx_level(tx_level),
    .tx_code(tx_code),
    .ec_code(ec_code)
  );

endmodule
