module top_clocks (
  input  logic       clock,
  input  logic       scan_mode,
  input  logic       div_start,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       clk_half,
  output logic [1:0] phase,
  output logic       history_reset,
  output logic       register_reset
);

  logic div_start_q;
  logic half_divider;
  logic half_muxed;
  logic history_sync_n;
  logic register_sync_n;

  // divider start
  always_ff @(posedge clock) begin
    div_start_q <= div_start;
  end

  // half divider
  always_ff @(posedge clock) begin
    if (div_start_q) begin
      half_divider <= 1'b1;
    end else begin
      half_divider <= ~half_divider;
    end
  end

  clock_mux u_half_bypass (
    .select    (scan_mode),
    .clock0    (half_divider),
    .clock1    (clock),
    .clock_out (half_muxed)
  );

  clock_buffer u_half_buffer (
    .clock_in  (half_muxed),
    .clock_out (clk_half)
  );

  // cycle position within the quarter period
  // phase is 0 in a cycle that starts at a quarter edge and even in one that starts at a half edge.
  always_ff @(posedge clock) begin
    if (div_start_q) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // history reset
  reset_sync u_history_sync (
    .clock       (clock),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (history_sync_n)
  );

  always_ff @(posedge clock) begin
    history_reset <= ~history_sync_n;
  end

  // register reset
  reset_sync u_register_sync (
    .clock       (clk_half),
    .scan_mode   (scan_mode),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (register_sync_n)
  );

  always_ff @(posedge clk_half) begin
    register_reset <= ~register_sync_n;
  end

endmodule
