module port_clocks (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       div_start,
  input  logic       scan_mode,
  input  logic       soft_reset,
  output logic       core_clock,
  output logic       half_clock,
  output logic       quarter_clock,
  output logic [3:0] edge_phase,
  output logic       reset,
  output logic       reset_half,
  output logic       reset_quarter,
  output logic       port_ready
);

  logic start;
  logic half_divider;
  logic [1:0] quarter_divider;
  logic core_delayed;
  logic core_muxed;
  logic half_muxed;
  logic quarter_muxed;
  logic sync_n;
  logic half_in_reset;
  logic quarter_in_reset;

  // core branch
  clock_delay u_core_delay (
    .clock_in(clk_core),
    .clock_out(core_delayed)
  );

  clock_mux u_core_mux (
    .select(scan_mode),
    .clock0(core_delayed),
    .clock1(clk_core),
    .clock_out(core_muxed)
  );

  clock_buffer u_core_buffer (
    .clock_in(core_muxed),
    .clock_out(core_clock)
  );

  // divider start
  always_ff @(posedge core_clock) begin
    start <= div_start;
  end

  // dividers at the clock pin
  always_ff @(posedge clk_core) begin
    if (start) begin
      half_divider <= 1'b1;
      quarter_divider <= 2'b11;
    end else begin
      half_divider <= ~half_divider;
      quarter_divider <= {quarter_divider[0], ~quarter_divider[1]};
    end
  end

  clock_mux u_half_mux (
    .select(scan_mode),
    .clock0(half_divider),
    .clock1(clk_core),
    .clock_out(half_muxed)
  );

  clock_buffer u_half_buffer (
    .clock_in(half_muxed),
    .clock_out(half_clock)
  );

  clock_mux u_quarter_mux (
    .select(scan_mode),
    .clock0(quarter_divider[1]),
    .clock1(clk_core),
    .clock_out(quarter_muxed)
  );

  clock_buffer u_quarter_buffer (
    .clock_in(quarter_muxed),
    .clock_out(quarter_clock)
  );

  // phase counter
  // Bit n is set in the cycle before a core edge that lies n core edges after a quarter edge.
  always_ff @(posedge core_clock) begin
    if (start) begin
      edge_phase <= 4'b0010;
    end else begin
      edge_phase <= {edge_phase[2:0], edge_phase[3]};
    end
  end

  // datapath reset
  reset_sync u_reset_sync (
    .clock(core_clock),
    .scan_mode(scan_mode),
    .reset_in_n(rst_n),
    .reset_out_n(sync_n)
  );

  always_ff @(posedge core_clock) begin
    reset <= ~sync_n | soft_reset;
  end

  // transfer registers for the divided domains
  always_ff @(posedge core_clock) begin
    if (edge_phase[1] | edge_phase[3]) begin
      reset_half <= reset;
    end
  end

  always_ff @(posedge core_clock) begin
    if (edge_phase[2]) begin
      reset_quarter <= reset;
    end
  end

  always_ff @(posedge half_clock) begin
    half_in_reset <= reset_half;
  end

  always_ff @(posedge quarter_clock) begin
    quarter_in_reset <= reset_quarter;
  end

  // port status
  always_ff @(posedge core_clock) begin
    port_ready <= ~(reset | half_in_reset | quarter_in_reset);
  end

  // assertions
  logic dividers_in_phase;

  assign dividers_in_phase = (half_divider == (edge_phase[1] | edge_phase[3]))
                           && (quarter_divider[1] == (edge_phase[1] | edge_phase[2]));

  assert property (@(posedge core_clock) disable iff (scan_mode)
    ($past(start, 1) || $past(start, 2) || $past(start, 3) || $past(start, 4)
     || $past(start, 5) || $past(start, 6) || $past(start, 7) || $past(start, 8)) |-> dividers_in_phase);
  assert property (@(posedge core_clock) disable iff (!$onehot(edge_phase)) edge_phase[0] |=> $stable(reset_quarter));
  assert property (@(posedge core_clock) disable iff (!$onehot(edge_phase)) (edge_phase[0] | edge_phase[2]) |=> $stable(reset_half));

endmodule
