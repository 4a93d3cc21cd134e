module clock_delay (
  input  logic clock_in,
  output logic clock_out
);

  // stands in for the clock-to-output delay of a divider flop
  HB1xp67_ASAP7_75t_L u_delay (
    .A(clock_in),
    .Y(clock_out)
  );

endmodule
