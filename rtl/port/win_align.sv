module win_align
  import aec_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                far_enable,
  input  logic [WORD_W-1:0]   hist_even,
  input  logic [WORD_W-1:0]   hist_odd,
  input  logic [CTL_W-1:0]    ctl,
  output logic [2*SPAN-1:0]   span,
  output logic                span_valid
);

  logic window_clock;
  logic gate_enable;
  logic valid;
  logic [2*WORD_W-1:0] pair;
  logic [2*WORD_W-1:0] shifted;
  logic [CTL_W-CTL_OFFSET-1:0] offset;

  // window clock gate
  assign gate_enable = far_enable | ctl[CTL_LOAD] | ctl[CTL_VALID] | valid | span_valid | reset;

  clock_gate u_gate (
    .clk(clock),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(window_clock)
  );

  // pair register, word W in the low half
  always_ff @(posedge window_clock) begin
    if (reset) begin
      pair <= '0;
    end else if (ctl[CTL_LOAD]) begin
      if (ctl[CTL_BANK_SEL]) begin
        pair <= {hist_even, hist_odd};
      end else begin
        pair <= {hist_odd, hist_even};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= ctl[CTL_VALID];
    end
  end

  // span shifter, the offset comes one cycle after the pair
  assign offset = ctl[CTL_W-1:CTL_OFFSET];
  assign shifted = pair >> {offset, 1'b0};

  always_ff @(posedge window_clock) begin
    if (reset) begin
      span <= '0;
    end else begin
      span <= shifted[2*SPAN-1:0];
    end
  end

  // span products are forced to zero from this ungated flag
  always_ff @(posedge clock) begin
    if (reset) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= valid;
    end
  end

endmodule
