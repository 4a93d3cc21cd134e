module fir_group
  import aec_pkg::*;
#(
  localparam int GROUP_TAPS = NEAR_TAPS > FAR_TAPS ? NEAR_TAPS : FAR_TAPS,
  localparam int ROW_W = PROD_W + $clog2(GROUP_TAPS),
  localparam int GROUP_ROWS = 3
)
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic [GROUP_TAPS*TAP_W-1:0]   taps,
  input  logic [GROUP_TAPS*PROD_W-1:0]  taps3,
  input  logic [2*GROUP_TAPS-1:0]       symbols,
  input  logic [GROUP_TAPS-1:0]         enables,
  output logic [GROUP_ROWS*ROW_W-1:0]   rows
);

  localparam int INPUT_ROWS = GROUP_TAPS + 1;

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
    while (count > GROUP_ROWS) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [GROUP_TAPS-1:0] negative;
  logic [ROW_W-1:0] negative_count;

  // product selects
  // A negative product is taken as its ones' complement here, and the missing ones are added back as a count.
  // The sign bit of every product is inverted, which adds 2^(PROD_W-1) per product; the lane sum removes it.
  for (genvar k = 0; k < GROUP_TAPS; k++) begin : product
    logic [1:0] symbol;
    logic select_one;
    logic select_three;
    logic [PROD_W-1:0] multiple;
    logic [PROD_W-1:0] selected;

    // one-hot selects map to one and-or cell per bit
    assign symbol = symbols[2*k +: 2];
    assign select_one = enables[k] & symbol[0];
    assign select_three = enables[k] & ~symbol[0];
    assign negative[k] = enables[k] & ~symbol[1];
    assign multiple = ({PROD_W{select_one}} & PROD_W'($signed(taps[TAP_W*k +: TAP_W]))) | ({PROD_W{select_three}} & taps3[PROD_W*k +: PROD_W]);
    assign selected = multiple ^ {PROD_W{negative[k]}};
  end

  always_comb begin
    negative_count = '0;
    for (int k = 0; k < GROUP_TAPS; k++) begin
      negative_count = negative_count + ROW_W'(negative[k]);
    end
  end

  // carry-save levels
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [ROW_W-1:0] row [COUNT];

    if (level == 0) begin : inputs
      for (genvar k = 0; k < GROUP_TAPS; k++) begin : offset
        assign row[k] = ROW_W'({~product[k].selected[PROD_W-1], product[k].selected[PROD_W-2:0]});
      end
      assign row[GROUP_TAPS] = negative_count;
    end else begin : compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int TRIPLES = PREVIOUS / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : adder
        logic [ROW_W-1:0] a;
        logic [ROW_W-1:0] b;
        logic [ROW_W-1:0] c;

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

  // stage 2 registers
  always_ff @(posedge clock) begin
    for (int r = 0; r < GROUP_ROWS; r++) begin
      if (reset) begin
        rows[ROW_W*r +: ROW_W] <= '0;
      end else begin
        rows[ROW_W*r +: ROW_W] <= tree[LEVELS].row[r];
      end
    end
  end

endmodule
