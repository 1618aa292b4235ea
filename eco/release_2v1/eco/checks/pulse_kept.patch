# the loss pulse held, not cleared, while rst_n is asserted
--- a/rtl/ppm_correlator.sv
+++ b/rtl/ppm_correlator.sv
@@ -377,7 +377,6 @@
     // register file is.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            lock_lost <= 1'b0;
         end else begin
             lock_lost <= lock_drop;
         end
