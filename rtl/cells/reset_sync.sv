module reset_sync (
  input  logic clock,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // held inactive so that shift is not disturbed
  assign reset_out_n = second_stage | scan_mode;

endmodule
