module hist_bank
  import aec_pkg::*;
(
  input  logic               clock,
  input  logic               read_enable,
  input  logic [BANK_AW-1:0] read_address,
  output logic [WORD_W-1:0]  read_data,
  input  logic               write_enable,
  input  logic [BANK_AW-1:0] write_address,
  input  logic [WORD_W-1:0]  write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_W{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
