module tap_store
  import aec_pkg::*;
(
  input  logic               clock,
  input  logic               enable,
  input  logic               write,
  input  logic [BANK_AW-1:0] address,
  input  logic [STORE_W-1:0] write_data,
  output logic [STORE_W-1:0] read_data
);

  fakeram7_64x21 u_macro (
    .clk    (clock),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
