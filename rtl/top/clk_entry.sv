module clk_entry (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clock
);

  clock_mux u_entry_mux (
    .select    (scan_mode),
    .clock0    (clk_core),
    .clock1    (scan_clk),
    .clock_out (clock)
  );

endmodule
