module hist_packer
  import aec_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic [7:0]         symbols,
  output logic               write_even,
  output logic               write_odd,
  output logic [BANK_AW-1:0] write_address,
  output logic [WORD_W-1:0]  write_data
);

  logic [7:0] symbols_q;
  logic [2:0] slot;
  logic       running;
  logic       word_full;
  logic [6:0] word;

  // input register
  always_ff @(posedge clock) begin
    symbols_q <= symbols;
  end

  // slot of symbols_q within its word, 0 in history cycle 0
  always_ff @(posedge clock) begin
    if (reset) begin
      slot <= 3'd7;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // word assembly, oldest symbols end in the low byte
  always_ff @(posedge clock) begin
    write_data <= {symbols_q, write_data[WORD_W-1:8]};
  end

  // slot holds 7 in the last reset cycle, which must not close a word
  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      word_full <= 1'b0;
    end else begin
      running <= 1'b1;
      word_full <= running & (slot == 3'd7);
    end
  end

  // word count, one slot in each bank per two words
  always_ff @(posedge clock) begin
    if (reset) begin
      word <= 7'd0;
    end else if (word_full) begin
      word <= word + 7'd1;
    end
  end

  assign write_even = word_full & ~word[0];
  assign write_odd = word_full & word[0];
  assign write_address = word[6:1];

endmodule
