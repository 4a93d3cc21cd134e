module lms
  import aec_pkg::*;
(
  input  logic                          clock,
  input  logic                          half_clock,
  input  logic                          quarter_clock,
  input  logic                          reset,
  input  logic                          reset_half,
  input  logic                          reset_quarter,
  input  logic                          scan_en,
  input  logic [3:0]                    edge_phase,
  input  logic [RES_W-1:0]              res,
  input  logic [10:0]                   dead_zone,
  input  logic [6:0]                    lms_delay,
  input  logic [2:0]                    adapt_quarter,
  input  logic [1:0]                    far_en_quarter,
  input  logic [15:0]                   mu_step_quarter,
  input  logic [2*LANES-1:0]            current,
  input  logic [2*(NEAR_TAPS-1)-1:0]    history,
  input  logic [2*SPAN-1:0]             span0,
  input  logic [2*SPAN-1:0]             span1,
  input  logic [1:0]                    span_valid,
  input  logic                          tap_req,
  input  logic                          tap_write,
  input  logic [5:0]                    tap_addr,
  input  logic [TAP_W-1:0]              tap_wdata,
  output logic                          tap_ack,
  output logic [TAP_W-1:0]              tap_rdata,
  output logic [TAPS*TAP_W-1:0]         taps,
  output logic [TAPS*PROD_W-1:0]        taps3
);

  localparam int REGRESSOR_W = 2 * TAPS + 2;
  localparam int LINE_DEPTH = 8;
  localparam int GROUPS = 3;
  localparam int STEP_W = TAP_W + 1;
  localparam int STEP3_W = PROD_W + 1;
  localparam logic signed [STEP3_W-1:0] TRIPLE_MAX = 3 * (2 ** (TAP_W - 1) - 1);
  localparam logic signed [STEP3_W-1:0] TRIPLE_MIN = -3 * (2 ** (TAP_W - 1));

  // residual and sign
  logic signed [RES_W-1:0] residual;
  logic signed [RES_W:0] residual_wide;
  logic signed [RES_W:0] zone_wide;
  logic sign_nonzero;
  logic sign_negative;

  always_ff @(posedge half_clock) begin
    if (reset_half) begin
      residual <= '0;
    end else begin
      residual <= res;
    end
  end

  assign residual_wide = (RES_W+1)'(residual);
  assign zone_wide = $signed({2'b00, dead_zone});

  // Only the sample of a quarter edge is used, one edge later.
  always_ff @(posedge clock) begin
    if (edge_phase[1]) begin
      if (reset) begin
        sign_nonzero <= 1'b0;
        sign_negative <= 1'b0;
      end else begin
        sign_nonzero <= (residual_wide > zone_wide) | (residual_wide < -zone_wide);
        sign_negative <= residual_wide < -zone_wide;
      end
    end
  end

  // regressor of every lane
  // lms_delay = 16 stage + 15 - (4 phase + lane)
  logic [2*(NEAR_TAPS+LANES-1)-1:0] near_symbols;
  logic [REGRESSOR_W-1:0] lane_regressor [LANES];
  logic [1:0] lane;
  logic [1:0] capture_phase;
  logic [2:0] stage;
  logic [3:0] phase_now;
  logic capture;

  assign near_symbols = {current, history};

  for (genvar l = 0; l < LANES; l++) begin : lane_select
    for (genvar k = 0; k < NEAR_TAPS; k++) begin : near
      assign lane_regressor[l][2*k +: 2] = near_symbols[2*(NEAR_TAPS-1+l-k) +: 2];
    end
    for (genvar k = 0; k < FAR_TAPS; k++) begin : far
      assign lane_regressor[l][2*(NEAR_TAPS+k) +: 2] = span0[2*(l+FAR_TAPS-1-k) +: 2];
      assign lane_regressor[l][2*(NEAR_TAPS+FAR_TAPS+k) +: 2] = span1[2*(l+FAR_TAPS-1-k) +: 2];
    end
    assign lane_regressor[l][2*TAPS +: 2] = span_valid;
  end

  assign lane = ~lms_delay[1:0];
  assign capture_phase = ~lms_delay[3:2];
  assign stage = lms_delay[6:4];
  assign phase_now = {edge_phase[0], edge_phase[3:1]};
  assign capture = phase_now[capture_phase];

  // snapshot and delay line
  logic [REGRESSOR_W-1:0] snapshot;
  logic [REGRESSOR_W-1:0] line [LINE_DEPTH];
  logic [REGRESSOR_W-1:0] regressor;

  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot <= '0;
    end else if (capture) begin
      snapshot <= lane_regressor[lane];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int i = 0; i < LINE_DEPTH; i++) begin
        line[i] <= '0;
      end
    end else if (edge_phase[1]) begin
      line[0] <= snapshot;
      for (int i = 1; i < LINE_DEPTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (edge_phase[2]) begin
      if (reset) begin
        regressor <= '0;
      end else begin
        regressor <= line[stage];
      end
    end
  end

  // tap requests
  // A request that arrives at a quarter edge waits one cycle in the capture register,
  // because the tap registers may only see the pending register change between quarter edges.
  logic request_seen;
  logic request_write;
  logic [5:0] request_addr;
  logic [TAP_W-1:0] request_wdata;
  logic pending_valid;
  logic pending_write;
  logic [5:0] pending_addr;
  logic [TAP_W-1:0] pending_wdata;
  logic applied;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= tap_req;
    end
    request_write <= tap_write;
    request_addr <= tap_addr;
    request_wdata <= tap_wdata;
  end

  assign applied = edge_phase[1] & pending_valid;

  always_ff @(posedge clock) begin
    if (!edge_phase[0]) begin
      if (reset || applied) begin
        pending_valid <= 1'b0;
      end else if (tap_req) begin
        pending_valid <= 1'b1;
        pending_write <= tap_write;
        pending_addr <= tap_addr;
        pending_wdata <= tap_wdata;
      end else if (request_seen) begin
        pending_valid <= 1'b1;
        pending_write <= request_write;
        pending_addr <= request_addr;
        pending_wdata <= request_wdata;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tap_ack <= 1'b0;
    end else begin
      tap_ack <= applied;
    end
  end

  always_ff @(posedge clock) begin
    if (applied) begin
      tap_rdata <= '0;
      for (int k = 0; k < TAPS; k++) begin
        if (pending_addr == 6'(k)) begin
          tap_rdata <= taps[TAP_W*k +: TAP_W];
        end
      end
    end
  end

  // step sizes
  logic [STEP_W-1:0] step1;
  logic [STEP_W-1:0] step3;
  logic [STEP3_W-1:0] step3_wide;
  logic [STEP3_W-1:0] step9;
  logic [PROD_W-1:0] wdata_wide;
  logic [PROD_W-1:0] wdata3;

  assign step1 = STEP_W'(mu_step_quarter);
  assign step3 = STEP_W'({mu_step_quarter, 1'b0}) | STEP_W'(mu_step_quarter);
  assign step3_wide = STEP3_W'(step3);
  assign step9 = STEP3_W'({mu_step_quarter, 3'b000}) | STEP3_W'(mu_step_quarter);
  assign wdata_wide = PROD_W'($signed(pending_wdata));
  assign wdata3 = (wdata_wide << 1) + wdata_wide;

  // group clock gates
  logic [GROUPS-1:0] adapting;
  logic [GROUPS-1:0] writing;
  logic [GROUPS-1:0] gate_enable;
  logic [GROUPS-1:0] tap_clock;
  logic [TAPS-1:0] write_hit;

  assign adapting[0] = adapt_quarter[0] & sign_nonzero;
  assign adapting[1] = adapt_quarter[1] & far_en_quarter[0] & regressor[2*TAPS] & sign_nonzero;
  assign adapting[2] = adapt_quarter[2] & far_en_quarter[1] & regressor[2*TAPS+1] & sign_nonzero;

  for (genvar k = 0; k < TAPS; k++) begin : hit
    assign write_hit[k] = pending_valid & pending_write & (pending_addr == 6'(k));
  end

  assign writing[0] = |write_hit[NEAR_TAPS-1:0];
  assign writing[1] = |write_hit[NEAR_TAPS+FAR_TAPS-1:NEAR_TAPS];
  assign writing[2] = |write_hit[TAPS-1:NEAR_TAPS+FAR_TAPS];

  for (genvar g = 0; g < GROUPS; g++) begin : group_gate
    assign gate_enable[g] = reset_quarter | writing[g] | adapting[g];

    clock_gate u_gate (
      .clk(quarter_clock),
      .enable(gate_enable[g]),
      .test_enable(scan_en),
      .gated_clock(tap_clock[g])
    );
  end

  // tap registers and their 3x multiples
  for (genvar k = 0; k < TAPS; k++) begin : tap
    localparam int GROUP = k < NEAR_TAPS ? 0 : (k < NEAR_TAPS + FAR_TAPS ? 1 : 2);

    logic [TAP_W-1:0] value;
    logic [PROD_W-1:0] value3;
    logic [1:0] symbol;
    logic subtract;
    logic [STEP_W-1:0] step;
    logic [STEP3_W-1:0] step_triple;
    logic [STEP_W-1:0] sum;
    logic signed [STEP3_W-1:0] sum3;
    logic [TAP_W-1:0] updated;
    logic [PROD_W-1:0] updated3;

    assign symbol = regressor[2*k +: 2];
    assign subtract = sign_negative ^ ~symbol[1];
    assign step = symbol[0] ? step1 : step3;
    assign step_triple = symbol[0] ? step3_wide : step9;
    assign sum = STEP_W'($signed(value)) + (step ^ {STEP_W{subtract}}) + STEP_W'(subtract);
    assign sum3 = STEP3_W'($signed(value3)) + (step_triple ^ {STEP3_W{subtract}}) + STEP3_W'(subtract);

    always_comb begin
      if (sum[STEP_W-1] == sum[STEP_W-2]) begin
        updated = sum[TAP_W-1:0];
      end else begin
        updated = {sum[STEP_W-1], {(TAP_W-1){~sum[STEP_W-1]}}};
      end
    end

    always_comb begin
      if (sum3 > TRIPLE_MAX) begin
        updated3 = TRIPLE_MAX[PROD_W-1:0];
      end else if (sum3 < TRIPLE_MIN) begin
        updated3 = TRIPLE_MIN[PROD_W-1:0];
      end else begin
        updated3 = sum3[PROD_W-1:0];
      end
    end

    always_ff @(posedge tap_clock[GROUP]) begin
      if (reset_quarter) begin
        value <= '0;
        value3 <= '0;
      end else if (write_hit[k]) begin
        value <= pending_wdata;
        value3 <= wdata3;
      end else if (adapting[GROUP]) begin
        value <= updated;
        value3 <= updated3;
      end
    end

    assign taps[TAP_W*k +: TAP_W] = value;
    assign taps3[PROD_W*k +: PROD_W] = value3;
  end

  // crossing rule
  assert property (@(posedge clock) disable iff (!$onehot(edge_phase)) edge_phase[0] |=> $stable({sign_nonzero, sign_negative, regressor}));
  assert property (@(posedge clock) disable iff (!$onehot(edge_phase)) edge_phase[0] |=> $stable({pending_valid, pending_write, pending_addr, pending_wdata}));

endmodule
