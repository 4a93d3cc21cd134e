module clock_mux (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock_out
);

  logic select_n;

  // the kit has no mux cell
  INVx1_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1(clock1),
    .A2(select),
    .B1(clock0),
    .B2(select_n),
    .Y(clock_out)
  );

endmodule
