--- a/model/aec_model_pkg.sv
+++ b/model/aec_model_pkg.sv
@@ -80,8 +80,8 @@
   function automatic bit [7:0] sat8(longint value);
     if (value > 127)
       return 8'd127;
-    if (value < -128)
-      return 8'h80;
+    if (value < -127)
+      return 8'h81;
     return value[7:0];
   endfunction
 
