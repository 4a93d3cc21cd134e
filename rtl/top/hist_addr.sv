module hist_addr
  import aec_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic [1:0][DELAY_W-1:0]       far_delay,
  input  logic [1:0]                    far_enable,
  input  logic                          soft_reset,
  output logic [1:0]                    read_enable,
  output logic [1:0][BANK_AW-1:0]       read_address_even,
  output logic [1:0][BANK_AW-1:0]       read_address_odd,
  output logic [1:0][CTL_W-1:0]         control
);

  localparam int POSITION_W = 13;
  localparam int SPAN_BACK = FAR_TAPS - 1;

  logic [1:0][DELAY_W-1:0] delay_copy;
  logic [1:0]              enable_copy;
  logic                    soft_copy;
  logic [1:0]              soft_history;
  logic [POSITION_W-1:0]   position;
  logic                    filled;

  // core copies of the half-rate fields
  always_ff @(posedge clock) begin
    delay_copy <= far_delay;
    enable_copy <= far_enable;
    soft_copy <= soft_reset;
  end

  // reload after a soft reset of the partition, which clears its pair register
  always_ff @(posedge clock) begin
    soft_history <= {soft_history[0], soft_copy};
  end

  // 4c for the span four cycles ahead
  always_ff @(posedge clock) begin
    if (reset) begin
      position <= POSITION_W'(12);
      filled <= 1'b0;
    end else begin
      position <= position + POSITION_W'(4);
      if (&position[POSITION_W-1:2]) begin
        filled <= 1'b1;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : window

    logic [POSITION_W:0]  start;
    logic                 start_valid;
    logic [6:0]           word;
    logic                 load;
    logic [6:0]           word_last;
    logic [DELAY_W-1:0]   delay_last;
    logic                 enable_last;
    logic                 load_q;
    logic                 select_q;
    logic                 valid_q;
    logic [4:0]           offset_q;
    logic [4:0]           offset_qq;
    logic                 load_out;
    logic                 select_out;
    logic                 valid_out;
    logic [4:0]           offset_out;

    // span start s = 4c - D - F + 1, taken modulo 4096 once the counter has wrapped
    assign start = {1'b0, position} - (POSITION_W + 1)'(delay_copy[w]) - (POSITION_W + 1)'(SPAN_BACK);
    assign start_valid = filled | ~start[POSITION_W];
    assign word = start[11:5];
    assign load = enable_copy[w] & ((word != word_last) | (delay_copy[w] != delay_last) | ~enable_last | soft_copy | (|soft_history));

    always_ff @(posedge clock) begin
      word_last <= word;
      delay_last <= delay_copy[w];
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        enable_last <= 1'b0;
      end else begin
        enable_last <= enable_copy[w];
      end
    end

    // bank address, cycle c - 3
    always_ff @(posedge clock) begin
      read_address_even[w] <= word[6:1] + BANK_AW'(word[0]);
      read_address_odd[w] <= word[6:1];
      select_q <= word[0];
      offset_q <= start[4:0];
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        load_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        load_q <= load;
        valid_q <= enable_copy[w] & start_valid;
      end
    end

    assign read_enable[w] = load_q;

    // load, bank select and valid, cycle c - 2
    always_ff @(posedge clock) begin
      if (reset) begin
        load_out <= 1'b0;
        valid_out <= 1'b0;
      end else begin
        load_out <= load_q;
        valid_out <= valid_q;
      end
    end

    always_ff @(posedge clock) begin
      select_out <= select_q;
      offset_qq <= offset_q;
    end

    // offset, cycle c - 1
    always_ff @(posedge clock) begin
      offset_out <= offset_qq;
    end

    assign control[w][CTL_LOAD] = load_out;
    assign control[w][CTL_BANK_SEL] = select_out;
    assign control[w][CTL_VALID] = valid_out;
    assign control[w][CTL_OFFSET +: 5] = offset_out;

  end

endmodule
