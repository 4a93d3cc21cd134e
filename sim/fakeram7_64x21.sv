module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] memory [64];
  int fault_word = -1;

  // parity fault injection for the testbench
  initial begin
    void'($value$plusargs("store_fault_word=%d", fault_word));
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (int'(addr_in) == fault_word) begin
          memory[addr_in] <= wd_in ^ 21'd1;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
