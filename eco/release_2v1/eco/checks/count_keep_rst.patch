# LOCK_LOSSES not cleared by rst_n
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -243,7 +243,6 @@
     // loss is lost. The count stops at its largest value.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            lock_losses_q <= '0;
         end else if (write && access_addr == ADDR_LOCK_LOSSES) begin
             lock_losses_q <= {15'd0, lock_lost};
         end else if (lock_lost && lock_losses_q != '1) begin
