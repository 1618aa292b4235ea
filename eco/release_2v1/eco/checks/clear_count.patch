# STATUS_CLR[14] clears LOCK_LOSSES too
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -244,7 +244,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             lock_losses_q <= '0;
-        end else if (write && access_addr == ADDR_LOCK_LOSSES) begin
+        end else if (write && (access_addr == ADDR_LOCK_LOSSES || access_addr == ADDR_STATUS_CLR && access_wdata[14])) begin
             lock_losses_q <= {15'd0, lock_lost};
         end else if (lock_lost && lock_losses_q != '1) begin
             lock_losses_q <= lock_losses_q + 16'd1;
