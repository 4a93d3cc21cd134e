module fir_replica
  import aec_pkg::*;
#(
  localparam int GROUP_TAPS = NEAR_TAPS > FAR_TAPS ? NEAR_TAPS : FAR_TAPS,
  localparam int ROW_W = PROD_W + $clog2(GROUP_TAPS),
  localparam int GROUP_ROWS = 3,
  localparam int GROUPS = 3
)
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic [2*LANES-1:0]            current,
  input  logic [2*(NEAR_TAPS-1)-1:0]    history,
  input  logic [2*SPAN-1:0]             span0,
  input  logic [2*SPAN-1:0]             span1,
  input  logic [1:0]                    span_valid,
  input  logic [TAPS*TAP_W-1:0]         taps,
  input  logic [TAPS*PROD_W-1:0]        taps3,
  output logic [LANES*SUM_W-1:0]        replica
);

  // symbol q is x[4c - NEAR_TAPS + 1 + q]
  logic [2*(NEAR_TAPS+LANES-1)-1:0] near_symbols;

  assign near_symbols = {current, history};

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_sum
    logic [GROUPS*GROUP_ROWS*ROW_W-1:0] rows;

    for (genvar group = 0; group < GROUPS; group++) begin : group_sum
      logic [GROUP_TAPS*TAP_W-1:0] group_taps;
      logic [GROUP_TAPS*PROD_W-1:0] group_taps3;
      logic [2*GROUP_TAPS-1:0] symbols;
      logic [GROUP_TAPS-1:0] enables;

      // tap k sees x[n - k] near and span symbol lane + F - 1 - k far
      for (genvar k = 0; k < GROUP_TAPS; k++) begin : slot
        if (group == 0 && k < NEAR_TAPS) begin : near
          assign group_taps[TAP_W*k +: TAP_W] = taps[TAP_W*k +: TAP_W];
          assign group_taps3[PROD_W*k +: PROD_W] = taps3[PROD_W*k +: PROD_W];
          assign symbols[2*k +: 2] = near_symbols[2*(NEAR_TAPS-1+lane-k) +: 2];
          assign enables[k] = 1'b1;
        end else if (group == 1 && k < FAR_TAPS) begin : far0
          assign group_taps[TAP_W*k +: TAP_W] = taps[TAP_W*(NEAR_TAPS+k) +: TAP_W];
          assign group_taps3[PROD_W*k +: PROD_W] = taps3[PROD_W*(NEAR_TAPS+k) +: PROD_W];
          assign symbols[2*k +: 2] = span0[2*(lane+FAR_TAPS-1-k) +: 2];
          assign enables[k] = span_valid[0];
        end else if (group == 2 && k < FAR_TAPS) begin : far1
          assign group_taps[TAP_W*k +: TAP_W] = taps[TAP_W*(NEAR_TAPS+FAR_TAPS+k) +: TAP_W];
          assign group_taps3[PROD_W*k +: PROD_W] = taps3[PROD_W*(NEAR_TAPS+FAR_TAPS+k) +: PROD_W];
          assign symbols[2*k +: 2] = span1[2*(lane+FAR_TAPS-1-k) +: 2];
          assign enables[k] = span_valid[1];
        end else begin : unused
          assign group_taps[TAP_W*k +: TAP_W] = '0;
          assign group_taps3[PROD_W*k +: PROD_W] = '0;
          assign symbols[2*k +: 2] = '0;
          assign enables[k] = 1'b0;
        end
      end

      fir_group u_group (
        .clock(clock),
        .reset(reset),
        .taps(group_taps),
        .taps3(group_taps3),
        .symbols(symbols),
        .enables(enables),
        .rows(rows[GROUP_ROWS*ROW_W*group +: GROUP_ROWS*ROW_W])
      );
    end

    fir_lane_sum u_lane_sum (
      .clock(clock),
      .reset(reset),
      .rows(rows),
      .replica(replica[SUM_W*lane +: SUM_W])
    );
  end

endmodule
