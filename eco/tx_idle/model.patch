--- a/model/aec_model_pkg.sv
+++ b/model/aec_model_pkg.sv
@@ -60,6 +60,9 @@
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
+  // transmit code of an idle port, the DAC's mid-scale
+  localparam bit [9:0] TX_IDLE = 10'd512;
+
   function automatic int level(bit [1:0] code);
     case (code)
       2'b00: return -3;
@@ -681,10 +684,10 @@
         end
       end
 
-      // codes seen in this cycle
+      // codes seen in this cycle, idle in reset and until the first codes
       for (int p = 0; p < PORTS; p++) begin
         if (cleared_within(p, e - 5, e) || start_edge < 0) begin
-          predicted.tx[p] = '0;
+          predicted.tx[p] = {4{TX_IDLE}};
           predicted.ec[p] = '0;
           continue;
         end
