--- a/rtl/port/port_clocks.sv
+++ b/rtl/port/port_clocks.sv
@@ -112,8 +112,10 @@
     end
   end
 
+  // an asserted reset also loads one edge before a quarter edge, so that the shortest soft reset reaches a quarter edge
+  // before the core datapath leaves reset. The release still loads two edges before a quarter edge.
   always_ff @(posedge core_clock) begin
-    if (edge_phase[2]) begin
+    if (edge_phase[2] | (reset & edge_phase[3])) begin
       reset_quarter <= reset;
     end
   end
