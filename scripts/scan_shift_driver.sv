module scan_shift_driver #(
  parameter int CHAINS = 1,
  parameter int LONGEST = 1,
  parameter int EXTRA = 256
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = LONGEST + EXTRA;

  int flops [CHAINS];
  bit parity [CHAINS];
  logic [CYCLES-1:0] pattern [CHAINS];
  int checked [CHAINS];
  int errors;

  // 100 MHz shift clock, inputs change at the falling edge
  initial begin
    clock = 1'b0;
    forever #5ns clock = ~clock;
  end

  task automatic run();
    int seed;

    seed = 1;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    scan_in = '0;
    @(negedge clock);

    // the output of cycle n carries the input of cycle n - flops
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;

        source = cycle + 1 - flops[chain];
        if (source < 0) continue;
        if (scan_out[chain] !== (pattern[chain][source] ^ parity[chain])) begin
          if (errors < 20) begin
            $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][source] ^ parity[chain]);
          end
          errors++;
        end
        checked[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, flops[chain], checked[chain]);
      if (checked[chain] < EXTRA) begin
        $display("chain %0d: too few bits checked", chain);
        errors++;
      end
    end
  endtask

endmodule
