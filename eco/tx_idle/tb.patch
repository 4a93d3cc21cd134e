--- a/tb/aec_tb.sv
+++ b/tb/aec_tb.sv
@@ -157,6 +157,25 @@
   int clamp_over [4];
   int clamp_over_first [4];
 
+  // idle transmit codes, timed from the resets as the tb drives them
+  localparam bit [9:0] IDLE_CODE = 10'd512;
+  bit idle_watch;
+  bit idle_levels_known;
+  bit idle_axi;
+  bit [9:0] idle_level [4][4];
+  bit rst_sampled [RECENT];
+  bit [3:0] soft_now;
+  bit [3:0] soft_next;
+  int soft_edge;
+  int soft_handshake;
+  int last_clear [4];
+  int idle_in_reset [4];
+  int idle_after [4];
+  int idle_first [4];
+  int idle_beside [4];
+  int idle_axi_cycles [4];
+  int idle_reported;
+
   localparam int SYM_RANDOM = 0;
   localparam int SYM_FIXED = 1;
   localparam int RES_ZERO = 0;
@@ -250,6 +269,82 @@
     end
   endfunction
 
+  function void idle_error(string what, bit always_report = 0);
+    failures++;
+    if (idle_reported < REPORT_LIMIT || always_report) begin
+      idle_reported++;
+      $error("idle: cycle %0d: %s", cycle, what);
+    end
+  endfunction
+
+  function automatic bit [9:0] reset_level(bit [1:0] code);
+    case (code)
+      2'b00: return TX_LEVEL_M3_RESET;
+      2'b01: return TX_LEVEL_M1_RESET;
+      2'b11: return TX_LEVEL_P1_RESET;
+      default: return TX_LEVEL_P3_RESET;
+    endcase
+  endfunction
+
+  // a port's codes are idle from the edge its datapath is cleared until five edges after the last such edge
+  function void check_idle();
+    bit clear;
+    int since;
+    bit [1:0] code;
+    bit [9:0] got;
+    bit [9:0] want;
+    if ((master_state == MASTER_RESP || master_state == MASTER_TAKEN) && current.write && current.addr == REG_SOFT_RESET
+        && handshake_edge != soft_handshake) begin
+      soft_handshake = handshake_edge;
+      soft_edge = handshake_edge + 3;
+      soft_next = current.data[3:0];
+    end
+    if (cycle >= soft_edge)
+      soft_now = soft_next;
+    for (int p = 0; p < 4; p++) begin
+      clear = !rst_sampled[(cycle - 3) & (RECENT - 1)] || soft_now[p];
+      if (clear)
+        last_clear[p] = cycle;
+      since = cycle - last_clear[p];
+      if (since <= 5) begin
+        if (clear)
+          idle_in_reset[p]++;
+        else
+          idle_after[p]++;
+        for (int i = 0; i < LANES; i++)
+          if (seen.tx[p][10 * i +: 10] !== IDLE_CODE)
+            idle_error(clear ? $sformatf("port %0d tx_code lane %0d is %0d in reset, wanted 512", p, i,
+                                         seen.tx[p][10 * i +: 10])
+                             : $sformatf("port %0d tx_code lane %0d is %0d in cycle %0d after the reset ended, wanted 512",
+                                         p, i, seen.tx[p][10 * i +: 10], since));
+        if (seen.ec[p] !== '0)
+          idle_error($sformatf("port %0d ec_code is 0x%0h while idle, wanted 0", p, seen.ec[p]));
+        continue;
+      end
+      for (int i = 0; i < LANES; i++) begin
+        code = sym_sent[p][(cycle - 5) & (HISTORY_CYCLES - 1)][2 * i +: 2];
+        want = idle_level[p][code];
+        got = seen.tx[p][10 * i +: 10];
+        if (since == 6 && got !== want)
+          idle_error($sformatf("port %0d first tx_code lane %0d is %0d, wanted %0d", p, i, got, want));
+        else if (idle_levels_known && got !== want)
+          idle_error($sformatf("port %0d tx_code lane %0d is %0d while running, wanted %0d", p, i, got, want));
+        else if (!idle_levels_known && got !== want && got !== reset_level(code))
+          idle_error($sformatf("port %0d tx_code lane %0d is %0d with axi_rst_n alone, wanted %0d or %0d", p, i, got,
+                               want, reset_level(code)));
+      end
+      if (since == 6)
+        idle_first[p]++;
+      if (idle_axi)
+        idle_axi_cycles[p]++;
+      if (soft_now != 0) begin
+        idle_beside[p]++;
+        if (seen.tx[p] !== model.predicted.tx[p] || seen.ec[p] !== model.predicted.ec[p])
+          idle_error($sformatf("port %0d codes left the model beside the soft reset 0x%0h", p, soft_now));
+      end
+    end
+  endfunction
+
   function void compare_outputs();
     outs_t expected;
     bit good;
@@ -417,6 +512,9 @@
       compare_outputs();
     if (clamp_watch)
       count_clamp();
+    rst_sampled[cycle & (RECENT - 1)] = applied.rst_n;
+    if (idle_watch)
+      check_idle();
     for (int p = 0; p < 4; p++)
       ec_history[p][cycle & (RECENT - 1)] = $isunknown(seen.ec[p]) ? '0 : seen.ec[p];
     master_step();
@@ -1336,6 +1434,81 @@
     end
   endtask
 
+  task automatic write_levels(int p);
+    write_reg(port_base(p) + REG_TX_LEVEL_LOW, {6'd0, idle_level[p][1], 6'd0, idle_level[p][0]});
+    write_reg(port_base(p) + REG_TX_LEVEL_HIGH, {6'd0, idle_level[p][2], 6'd0, idle_level[p][3]});
+  endtask
+
+  task automatic write_near(int p);
+    write_reg(tap_addr(p, 0), 180 - 90 * p);
+    write_reg(tap_addr(p, 1), -140 + 50 * p);
+  endtask
+
+  // transmit codes idle at mid-scale through each datapath reset and until the first codes, not through axi_rst_n
+  // After another run the datapath is put into reset by rst_n alone, in traffic, since a second start-up would pulse
+  // div_start while the datapath still runs.
+  task automatic run_idle(bit after_run);
+    for (int p = 0; p < 4; p++) begin
+      idle_level[p][0] = 10'd100 + 10'(p);
+      idle_level[p][1] = 10'd300 + 10'(7 * p);
+      idle_level[p][3] = 10'd511 - 10'(p);
+      idle_level[p][2] = 10'd513 + 10'(p);
+      sym_mode[p] = SYM_RANDOM;
+    end
+    if (after_run) begin
+      drive.rst_n = 0;
+      wait_cycles(4);
+    end else begin
+      start_up(1);
+    end
+    idle_watch = 1;
+    for (int p = 0; p < 4; p++)
+      write_levels(p);
+    idle_levels_known = 1;
+    wait_cycles(8);
+
+    // rst_n alone, from start-up and in traffic
+    drive.rst_n = 1;
+    wait_cycles(30);
+    for (int p = 0; p < 4; p++)
+      write_near(p);
+    wait_cycles(12);
+    drive.rst_n = 0;
+    wait_cycles(12);
+    drive.rst_n = 1;
+    wait_cycles(30);
+    for (int p = 0; p < 4; p++)
+      write_near(p);
+
+    // one port's soft reset while the others run on
+    for (int p = 0; p < 4; p++) begin
+      write_reg(REG_SOFT_RESET, 1 << p);
+      wait_cycles(4 + 3 * p);
+      write_reg(REG_SOFT_RESET, 0);
+      wait_cycles(24);
+      write_near(p);
+    end
+
+    // axi_rst_n alone leaves the datapath running, and the levels return to their reset values
+    idle_levels_known = 0;
+    idle_axi = 1;
+    drive.axi_rst_n = 0;
+    wait_cycles(16);
+    drive.axi_rst_n = 1;
+    wait_cycles(40);
+    idle_watch = 0;
+
+    for (int p = 0; p < 4; p++) begin
+      $display("idle port %0d: %0d cycles in reset, %0d after, %0d first codes, %0d beside a soft reset, %0d after axi_rst_n",
+               p, idle_in_reset[p], idle_after[p], idle_first[p], idle_beside[p], idle_axi_cycles[p]);
+      if (idle_after[p] != 15 || idle_first[p] != 3)
+        idle_error($sformatf("port %0d saw %0d idle cycles after resets and %0d first codes, wanted 15 and 3", p,
+                             idle_after[p], idle_first[p]), 1);
+      if (idle_in_reset[p] == 0 || idle_beside[p] == 0 || idle_axi_cycles[p] == 0)
+        idle_error($sformatf("port %0d: a reset case was never checked", p), 1);
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -1353,7 +1526,23 @@
     rate_from = 1 << 30;
     rate_to = 0;
     master_state = MASTER_IDLE;
-    for (int p = 0; p < 4; p++) begin
+    idle_watch = 0;
+    idle_axi = 0;
+    idle_levels_known = 0;
+    idle_reported = 0;
+    soft_now = 0;
+    soft_next = 0;
+    soft_edge = 1 << 30;
+    soft_handshake = -1;
+    for (int t = 0; t < RECENT; t++)
+      rst_sampled[t] = 0;
+    for (int p = 0; p < 4; p++) begin
+      last_clear[p] = 0;
+      idle_in_reset[p] = 0;
+      idle_after[p] = 0;
+      idle_first[p] = 0;
+      idle_beside[p] = 0;
+      idle_axi_cycles[p] = 0;
       sym_mode[p] = SYM_FIXED;
       sym_fixed[p] = 0;
       res_mode[p] = RES_ZERO;
@@ -1373,6 +1562,11 @@
       "first": run_first();
       "regs": run_regs();
       "clamp": run_clamp();
+      "idle": run_idle(0);
+      "clamp_idle": begin
+        run_clamp();
+        run_idle(1);
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
 
