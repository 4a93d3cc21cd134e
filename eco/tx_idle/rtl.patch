--- a/rtl/port/code_out.sv
+++ b/rtl/port/code_out.sv
@@ -16,6 +16,9 @@
   localparam logic signed [SUM_W-1:0] CODE_MAX = 127;
   localparam logic signed [SUM_W-1:0] CODE_MIN = -127;
 
+  // the transmit DAC's mid-scale, so that an idle port drives no DC level onto the line
+  localparam logic [TX_W-1:0] TX_IDLE = 10'd512;
+
   logic [DELAYED-1:0] valid_line;
   logic [LANES*TX_W-1:0] tx_scaled;
   logic [LANES*EC_W-1:0] ec_scaled;
@@ -23,7 +26,7 @@
   logic [LANES*EC_W-1:0] ec_next;
   logic [4:0] shift;
 
-  // symbols sampled before the reset ended give code 0
+  // symbols sampled before the reset ended give the idle codes
   always_ff @(posedge clock) begin
     if (reset) begin
       valid_line <= '0;
@@ -66,7 +69,7 @@
   // stage 5
   always_ff @(posedge clock) begin
     if (reset || !valid_line[DELAYED-1]) begin
-      tx_scaled <= '0;
+      tx_scaled <= {LANES{TX_IDLE}};
       ec_scaled <= '0;
     end else begin
       tx_scaled <= tx_next;
@@ -77,7 +80,7 @@
   // stage 6, code registers
   always_ff @(posedge clock) begin
     if (reset) begin
-      tx_code <= '0;
+      tx_code <= {LANES{TX_IDLE}};
       ec_code <= '0;
     end else begin
       tx_code <= tx_scaled;
