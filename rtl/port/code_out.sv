module code_out
  import aec_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          symbol_valid,
  input  logic [2*(NEAR_TAPS-1)-1:0]    history,
  input  logic [LANES*SUM_W-1:0]        replica,
  input  logic [3:0]                    ec_shift,
  input  logic [4*TX_W-1:0]             tx_level,
  output logic [LANES*TX_W-1:0]         tx_code,
  output logic [LANES*EC_W-1:0]         ec_code
);

  localparam int DELAYED = 3;
  localparam logic signed [SUM_W-1:0] CODE_MAX = 127;
  localparam logic signed [SUM_W-1:0] CODE_MIN = -128;

  logic [DELAYED-1:0] valid_line;
  logic [LANES*TX_W-1:0] tx_scaled;
  logic [LANES*EC_W-1:0] ec_scaled;
  logic [LANES*TX_W-1:0] tx_next;
  logic [LANES*EC_W-1:0] ec_next;
  logic [4:0] shift;

  // symbols sampled before the reset ended give code 0
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAYED-2:0], symbol_valid};
    end
  end

  // round half up at bit s-1, then take bit s on
  assign shift = 5'(EC_SHIFT_BASE - 1) + 5'(ec_shift);

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_code
    logic [1:0] symbol;
    logic [1:0] level_index;
    logic signed [SUM_W-1:0] truncated;
    logic signed [SUM_W:0] rounded;
    logic signed [SUM_W-1:0] scaled;

    // transmit level, symbols of this replica sit three cycles deep
    assign symbol = history[2*(DELAYED+lane) +: 2];
    assign level_index = {symbol[1], symbol[1] ^ symbol[0]};
    assign tx_next[TX_W*lane +: TX_W] = tx_level[TX_W*level_index +: TX_W];

    // scale, round and saturate
    assign truncated = $signed(replica[SUM_W*lane +: SUM_W]) >>> shift;
    assign rounded = (SUM_W+1)'(truncated) + (SUM_W+1)'(1);
    assign scaled = rounded[SUM_W:1];

    always_comb begin
      if (scaled > CODE_MAX) begin
        ec_next[EC_W*lane +: EC_W] = CODE_MAX[EC_W-1:0];
      end else if (scaled < CODE_MIN) begin
        ec_next[EC_W*lane +: EC_W] = CODE_MIN[EC_W-1:0];
      end else begin
        ec_next[EC_W*lane +: EC_W] = scaled[EC_W-1:0];
      end
    end
  end

  // stage 5
  always_ff @(posedge clock) begin
    if (reset || !valid_line[DELAYED-1]) begin
      tx_scaled <= '0;
      ec_scaled <= '0;
    end else begin
      tx_scaled <= tx_next;
      ec_scaled <= ec_next;
    end
  end

  // stage 6, code registers
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_code <= '0;
      ec_code <= '0;
    end else begin
      tx_code <= tx_scaled;
      ec_code <= ec_scaled;
    end
  end

endmodule
