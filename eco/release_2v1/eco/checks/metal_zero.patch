# REVISION metal field 0, as in 2.0
--- a/rtl/ppmrx.sv
+++ b/rtl/ppmrx.sv
@@ -568,7 +568,7 @@
     // Release 2.1 sets bit 0.
     for (genvar i = 0; i < 8; i++) begin : u_metal_revision
         ppm_metal_tie #(
-            .VALUE (i == 0)
+            .VALUE (1'b0)
         ) u_bit (
             .value (metal_revision[i])
         );
