--- a/model/aec_model_pkg.sv
+++ b/model/aec_model_pkg.sv
@@ -473,6 +473,19 @@
       respond(0, RESP_OKAY, data);
     endfunction
 
+    // a request sampled at the half edge at which a response is taken is served at once
+    function void slave_request(pins_t pins);
+      slave_state = SLAVE_IDLE;
+      if (pins.awvalid && pins.wvalid) begin
+        slave_state = SLAVE_WREADY;
+        predicted.awready = 1;
+        predicted.wready = 1;
+      end else if (pins.arvalid) begin
+        slave_state = SLAVE_RREADY;
+        predicted.arready = 1;
+      end
+    endfunction
+
     function void slave_edge(int h, pins_t pins, outs_t seen);
       if (!axi_rst_seen[(h - 6) & (RECENT - 1)]) begin
         regs = regs_reset();
@@ -486,14 +499,7 @@
       end
       case (slave_state)
         SLAVE_IDLE:
-          if (pins.awvalid && pins.wvalid) begin
-            slave_state = SLAVE_WREADY;
-            predicted.awready = 1;
-            predicted.wready = 1;
-          end else if (pins.arvalid) begin
-            slave_state = SLAVE_RREADY;
-            predicted.arready = 1;
-          end
+          slave_request(pins);
         SLAVE_WREADY: begin
           predicted.awready = 0;
           predicted.wready = 0;
@@ -515,13 +521,13 @@
         end
         SLAVE_BRESP:
           if (pins.bready) begin
-            slave_state = SLAVE_IDLE;
             predicted.bvalid = 0;
+            slave_request(pins);
           end
         SLAVE_RRESP:
           if (pins.rready) begin
-            slave_state = SLAVE_IDLE;
             predicted.rvalid = 0;
+            slave_request(pins);
           end
         default: ;
       endcase
