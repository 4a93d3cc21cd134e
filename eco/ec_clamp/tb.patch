--- a/tb/aec_tb.sv
+++ b/tb/aec_tb.sv
@@ -150,6 +150,13 @@
   int rate_to;
   int rate_good [4];
 
+  // cancellation code ends
+  bit clamp_watch;
+  int clamp_high [4];
+  int clamp_low [4];
+  int clamp_over [4];
+  int clamp_over_first [4];
+
   localparam int SYM_RANDOM = 0;
   localparam int SYM_FIXED = 1;
   localparam int RES_ZERO = 0;
@@ -221,6 +228,28 @@
     seen.rdata = s_axi_rdata;
   endfunction
 
+  // a cycle counts once per port, whichever lanes show the value
+  function void count_clamp();
+    bit high;
+    bit low;
+    bit over;
+    for (int p = 0; p < 4; p++) begin
+      high = 0;
+      low = 0;
+      over = 0;
+      for (int i = 0; i < LANES; i++) begin
+        high |= seen.ec[p][8 * i +: 8] === 8'h7f;
+        low |= seen.ec[p][8 * i +: 8] === 8'h81;
+        over |= seen.ec[p][8 * i +: 8] === 8'h80;
+      end
+      clamp_high[p] += high;
+      clamp_low[p] += low;
+      if (over && clamp_over[p] == 0)
+        clamp_over_first[p] = cycle;
+      clamp_over[p] += over;
+    end
+  endfunction
+
   function void compare_outputs();
     outs_t expected;
     bit good;
@@ -386,6 +415,8 @@
     model.step(cycle, applied, seen);
     if (cycle >= check_from)
       compare_outputs();
+    if (clamp_watch)
+      count_clamp();
     for (int p = 0; p < 4; p++)
       ec_history[p][cycle & (RECENT - 1)] = $isunknown(seen.ec[p]) ? '0 : seen.ec[p];
     master_step();
@@ -1250,6 +1281,61 @@
     wait_cycles(40);
   endtask
 
+  task automatic hold_symbols(bit [7:0] symbols, int cycles);
+    for (int p = 0; p < 4; p++) begin
+      sym_mode[p] = SYM_FIXED;
+      sym_fixed[p] = symbols;
+    end
+    wait_cycles(cycles);
+  endtask
+
+  task automatic random_symbols(int cycles);
+    for (int p = 0; p < 4; p++)
+      sym_mode[p] = SYM_RANDOM;
+    wait_cycles(cycles);
+  endtask
+
+  // replica far past both ends of the code range, then one step past each end
+  task automatic run_clamp();
+    int far_value [4] = '{60000, -60000, 45000, -75000};
+    int edge_value [4] = '{1366, -1366, 1366, -1366};
+    start_up(0);
+    wait_cycles(30);
+    clamp_watch = 1;
+
+    // four near taps, EC_SHIFT 0
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 4; k++)
+        write_reg(tap_addr(p, k), far_value[p]);
+    hold_symbols(8'haa, 24);
+    hold_symbols(8'h00, 24);
+    random_symbols(40);
+
+    // one tap at 1366 with EC_SHIFT 1 rounds level 3 to 128 and level -3 to -128 before the clamp
+    for (int p = 0; p < 4; p++) begin
+      write_reg(port_base(p) + REG_EC_SCALE, 1);
+      write_reg(tap_addr(p, 0), edge_value[p]);
+      for (int k = 1; k < 4; k++)
+        write_reg(tap_addr(p, k), 0);
+    end
+    hold_symbols(8'haa, 24);
+    hold_symbols(8'h00, 24);
+    random_symbols(40);
+    clamp_watch = 0;
+
+    for (int p = 0; p < 4; p++) begin
+      $display("clamp port %0d: %0d cycles at +127, %0d at -127, %0d at -128", p, clamp_high[p], clamp_low[p],
+               clamp_over[p]);
+      if (clamp_over[p] != 0)
+        fail($sformatf("port %0d ec_code read -128 on %0d cycles, first at cycle %0d", p, clamp_over[p],
+                       clamp_over_first[p]));
+      if (clamp_high[p] == 0)
+        fail($sformatf("port %0d ec_code never read +127", p));
+      if (clamp_low[p] == 0)
+        fail($sformatf("port %0d ec_code never read -127", p));
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -1286,6 +1372,7 @@
       "parity": run_parity();
       "first": run_first();
       "regs": run_regs();
+      "clamp": run_clamp();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
