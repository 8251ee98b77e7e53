diff --git a/rtl/port/ec_coef_update.sv b/rtl/port/ec_coef_update.sv
index 4dd9a56..bcf009c 100644
--- a/rtl/port/ec_coef_update.sv
+++ b/rtl/port/ec_coef_update.sv
@@ -150,7 +150,7 @@ module ec_coef_update
 
   ec_coef_queue #(
     .WIDTH (ERROR_ENTRY),
-    .DEPTH (4)
+    .DEPTH (8)
   ) u_error_queue (
     .clk        (clk),
     .rst_n      (rst_n),
