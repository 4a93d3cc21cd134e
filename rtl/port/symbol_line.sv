module symbol_line
  import aec_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic [2*LANES-1:0]           sym,
  output logic [2*LANES-1:0]           current,
  output logic [2*(NEAR_TAPS-1)-1:0]   history,
  output logic                         valid
);

  // input register
  always_ff @(posedge clock) begin
    if (reset) begin
      current <= '0;
      valid <= 1'b0;
    end else begin
      current <= sym;
      valid <= 1'b1;
    end
  end

  // previous symbols, oldest in the low bits
  always_ff @(posedge clock) begin
    if (reset) begin
      history <= '0;
    end else begin
      history <= {current, history[2*(NEAR_TAPS-1)-1:2*LANES]};
    end
  end

endmodule
