--- a/tb/aec_tb.sv
+++ b/tb/aec_tb.sv
@@ -176,6 +176,15 @@
   int idle_axi_cycles [4];
   int idle_reported;
 
+  // shortest soft reset against the quarter clock
+  int div_edge;
+  int previous_handshake;
+  bit master_overlap;
+  int quarter_pulses [2];
+  int quarter_codes [2];
+  int quarter_taps [2];
+  int quarter_reported;
+
   localparam int SYM_RANDOM = 0;
   localparam int SYM_FIXED = 1;
   localparam int RES_ZERO = 0;
@@ -286,6 +295,23 @@
     endcase
   endfunction
 
+  function void quarter_error(string what, bit always_report = 0);
+    failures++;
+    if (quarter_reported < REPORT_LIMIT || always_report) begin
+      quarter_reported++;
+      $error("quarter: cycle %0d: %s", cycle, what);
+    end
+  endfunction
+
+  // half and quarter edges as the bench counts them from its own div_start pulse
+  function bit bench_half(int e);
+    return e > div_edge && (e - div_edge - 1) % 2 == 0;
+  endfunction
+
+  function bit bench_quarter(int e);
+    return e > div_edge && (e - div_edge - 1) % 4 == 0;
+  endfunction
+
   // a port's codes are idle from the edge its datapath is cleared until five edges after the last such edge
   function void check_idle();
     bit clear;
@@ -403,6 +429,7 @@
       if (current.write ? (seen.awready === 1'b1 && seen.wready === 1'b1) : (seen.arready === 1'b1))
         master_state = MASTER_HAND;
     end else if (master_state == MASTER_HAND) begin
+      previous_handshake = handshake_edge;
       handshake_edge = cycle;
       drive.awvalid = 0;
       drive.wvalid = 0;
@@ -418,6 +445,8 @@
         last_rdata = seen.rdata;
         last_dropped = 0;
         master_state = MASTER_TAKEN;
+        if (master_overlap && queue.size() > 0)
+          master_present();
       end
       return;
     end
@@ -507,6 +536,8 @@
   always @(negedge clk_core) begin
     cycle++;
     sample_outputs();
+    if (applied.div_start)
+      div_edge = cycle;
     model.step(cycle, applied, seen);
     if (cycle >= check_from)
       compare_outputs();
@@ -1509,6 +1540,112 @@
     end
   endtask
 
+  // two SOFT_RESET writes four edges apart, the second presented while the response of the first is pending
+  task automatic soft_pulse(int h, int p, output int first, output int second);
+    while (cycle < h - 5)
+      tick();
+    if (!master_idle())
+      quarter_error($sformatf("port %0d master busy before the soft reset, wanted it idle", p), 1);
+    master_overlap = 1;
+    post(1, REG_SOFT_RESET, 1 << p);
+    post(1, REG_SOFT_RESET, 0);
+    wait_idle();
+    master_overlap = 0;
+    first = previous_handshake;
+    second = handshake_edge;
+  endtask
+
+  // The clear edge C is H + 3. Phase 0 puts a quarter edge at C + 1, as in the fault report, and phase 1 at C - 1.
+  task automatic quarter_pulse(int p, int phase);
+    string where;
+    int h;
+    int first;
+    int second;
+    int clear_edge;
+    int release_edge;
+    int offset;
+    int limit;
+    bit [31:0] data;
+    where = phase == 0 ? "C + 1" : "C - 1";
+
+    // nonzero taps, adaptation off, level +1 on every lane
+    res_mode[p] = RES_ZERO;
+    sym_mode[p] = SYM_FIXED;
+    sym_fixed[p] = 8'hff;
+    write_reg(port_base(p) + REG_CTRL, 0);
+    write_reg(port_base(p) + REG_EC_SCALE, 0);
+    for (int k = 0; k < TAPS; k++)
+      write_reg(tap_addr(p, k), $urandom_range(500, 2000));
+    wait_cycles(12);
+    if (seen.ec[p] === '0)
+      quarter_error($sformatf("port %0d ec_code is 0 before the soft reset, wanted the written taps in it", p), 1);
+
+    // pulse, its phase taken from the handshakes that the master saw
+    h = cycle + 8;
+    while (!bench_half(h) || bench_quarter(h) != (phase == 0))
+      h++;
+    soft_pulse(h, p, first, second);
+    clear_edge = first + 3;
+    release_edge = second + 3;
+    offset = (clear_edge - div_edge - 1) % 4;
+    if (second - first != 4)
+      quarter_error($sformatf("port %0d soft reset handshakes at %0d and %0d, wanted 4 edges apart", p, first,
+                              second), 1);
+    if (offset != (phase == 0 ? 3 : 1))
+      quarter_error($sformatf("port %0d clear edge %0d is at Q + %0d, Q a quarter edge, wanted a quarter edge at %s", p,
+                              clear_edge, offset, where), 1);
+    quarter_pulses[phase]++;
+    $display("quarter port %0d phase %0d: handshakes %0d and %0d, clear edge %0d, release edge %0d, quarter edge %0d",
+             p, phase, first, second, clear_edge, release_edge, phase == 0 ? clear_edge + 1 : clear_edge - 1);
+
+    // codes of the symbols sampled from the release edge N on
+    if (cycle > release_edge + 5)
+      quarter_error($sformatf("port %0d code check starts late, wanted it at N + 5 = %0d", p, release_edge + 5), 1);
+    while (cycle < release_edge + 5)
+      tick();
+    for (int n = 0; n < 8; n++) begin
+      if (seen.ec[p] !== '0)
+        quarter_error($sformatf("port %0d ec_code is 0x%08h for the symbols of N + %0d = %0d, quarter edge at %s, wanted 0",
+                                p, seen.ec[p], n, release_edge + n, where));
+      quarter_codes[phase]++;
+      tick();
+    end
+
+    // taps once the port is ready
+    limit = cycle + 200;
+    do
+      read_reg(REG_STATUS, data);
+    while (!data[p] && cycle < limit);
+    if (!data[p])
+      quarter_error($sformatf("port %0d not ready %0d edges after the release edge %0d, wanted ready", p,
+                              cycle - release_edge, release_edge), 1);
+    for (int k = 0; k < TAPS; k++) begin
+      read_reg(tap_addr(p, k), data);
+      if (last_dropped || last_resp != RESP_OKAY || data != 0)
+        quarter_error($sformatf("port %0d tap %0d reads 0x%0h with response %0d, quarter edge at %s, wanted 0 and OKAY",
+                                p, k, data, last_resp, where));
+      quarter_taps[phase]++;
+    end
+  endtask
+
+  task automatic run_quarter(bit after_run);
+    if (!after_run) begin
+      start_up(0);
+      wait_cycles(30);
+    end
+    for (int p = 0; p < 4; p++)
+      for (int phase = 0; phase < 2; phase++)
+        quarter_pulse(p, phase);
+    wait_cycles(20);
+    for (int phase = 0; phase < 2; phase++) begin
+      $display("quarter phase %0d: %0d pulses, %0d code cycles, %0d taps read", phase, quarter_pulses[phase],
+               quarter_codes[phase], quarter_taps[phase]);
+      if (quarter_pulses[phase] != 4 || quarter_codes[phase] != 32 || quarter_taps[phase] != 4 * TAPS)
+        quarter_error($sformatf("phase %0d saw %0d pulses, %0d code cycles and %0d tap reads, wanted 4, 32 and %0d",
+                                phase, quarter_pulses[phase], quarter_codes[phase], quarter_taps[phase], 4 * TAPS), 1);
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -1536,6 +1673,15 @@
     soft_handshake = -1;
     for (int t = 0; t < RECENT; t++)
       rst_sampled[t] = 0;
+    div_edge = 1 << 30;
+    previous_handshake = -1;
+    master_overlap = 0;
+    quarter_reported = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      quarter_pulses[phase] = 0;
+      quarter_codes[phase] = 0;
+      quarter_taps[phase] = 0;
+    end
     for (int p = 0; p < 4; p++) begin
       last_clear[p] = 0;
       idle_in_reset[p] = 0;
@@ -1567,6 +1713,11 @@
         run_clamp();
         run_idle(1);
       end
+      "quarter": run_quarter(0);
+      "reset_soft_quarter": begin
+        run_reset_soft();
+        run_quarter(1);
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
 
