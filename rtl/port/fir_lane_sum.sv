module fir_lane_sum
  import aec_pkg::*;
#(
  localparam int GROUP_TAPS = NEAR_TAPS > FAR_TAPS ? NEAR_TAPS : FAR_TAPS,
  localparam int ROW_W = PROD_W + $clog2(GROUP_TAPS),
  localparam int GROUP_ROWS = 3,
  localparam int GROUPS = 3
)
(
  input  logic                                 clock,
  input  logic                                 reset,
  input  logic [GROUPS*GROUP_ROWS*ROW_W-1:0]   rows,
  output logic [SUM_W-1:0]                     replica
);

  localparam int INPUT_ROWS = GROUPS * GROUP_ROWS + 1;
  localparam int OUTPUT_ROWS = 2;

  // the group rows carry 2^(PROD_W-1) for every product slot
  localparam logic [SUM_W-1:0] OFFSET = SUM_W'(0) - SUM_W'(GROUPS * GROUP_TAPS * 2 ** (PROD_W - 1));

  function automatic int rows_after(int levels);
    int count;
    count = INPUT_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int levels;
    count = INPUT_ROWS;
    levels = 0;
    while (count > OUTPUT_ROWS) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [SUM_W-1:0] partial [OUTPUT_ROWS];

  // rest of the tree
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [SUM_W-1:0] row [COUNT];

    if (level == 0) begin : inputs
      for (genvar r = 0; r < GROUPS * GROUP_ROWS; r++) begin : group_row
        assign row[r] = SUM_W'(rows[ROW_W*r +: ROW_W]);
      end
      assign row[GROUPS*GROUP_ROWS] = OFFSET;
    end else begin : compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int TRIPLES = PREVIOUS / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : adder
        logic [SUM_W-1:0] a;
        logic [SUM_W-1:0] b;
        logic [SUM_W-1:0] c;

        assign a = tree[level-1].row[3*t];
        assign b = tree[level-1].row[3*t+1];
        assign c = tree[level-1].row[3*t+2];
        assign row[2*t] = a ^ b ^ c;
        assign row[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * TRIPLES; r < PREVIOUS; r++) begin : pass
        assign row[r-TRIPLES] = tree[level-1].row[r];
      end
    end
  end

  // stage 3 registers
  always_ff @(posedge clock) begin
    for (int r = 0; r < OUTPUT_ROWS; r++) begin
      if (reset) begin
        partial[r] <= '0;
      end else begin
        partial[r] <= tree[LEVELS].row[r];
      end
    end
  end

  // stage 4, final adder
  always_ff @(posedge clock) begin
    if (reset) begin
      replica <= '0;
    end else begin
      replica <= partial[0] + partial[1];
    end
  end

endmodule
