module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // checked from the eighth edge on, since the design's synchronous reset clears the address logic on the third
  int edges_seen = 0;

  // A scan shift bench clocks the banks with unknown addresses and turns the check off.
  bit check_collision = !$test$plusargs("no_collision_check");

  always_ff @(posedge rclk) begin
    if (edges_seen < 8) begin
      edges_seen <= edges_seen + 1;
    end
  end

  // both clock pins are tied to one net in the design, so a coincident write is seen here
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      assert (edges_seen < 8 || !check_collision || !(wen_in && waddr_in == raddr_in))
        else $error("fakeregfile_64x64: read and write of address %0d on one edge", raddr_in);
    end
  end

endmodule
