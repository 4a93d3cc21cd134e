--- a/rtl/port/code_out.sv
+++ b/rtl/port/code_out.sv
@@ -14,7 +14,7 @@
 
   localparam int DELAYED = 3;
   localparam logic signed [SUM_W-1:0] CODE_MAX = 127;
-  localparam logic signed [SUM_W-1:0] CODE_MIN = -128;
+  localparam logic signed [SUM_W-1:0] CODE_MIN = -127;
 
   logic [DELAYED-1:0] valid_line;
   logic [LANES*TX_W-1:0] tx_scaled;
