# the bit set from the loss pulse delayed by one flop, one edge late
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -236,7 +236,11 @@
     // LOCK LOST, STICKY
     // STATUS[14] is held in a spare flop of the island, so the bit's next state leaves this unit. A loss
     // in the cycle of its clear sets the bit, so no loss is lost.
-    assign lost_sticky_d = lock_lost || (lost_sticky_q && !(write && access_addr == ADDR_STATUS_CLR && access_wdata[14]));
+    logic lock_lost_late;
+    always_ff @(posedge clk or negedge rst_n)
+        if (!rst_n) lock_lost_late <= 1'b0;
+        else lock_lost_late <= lock_lost;
+    assign lost_sticky_d = lock_lost_late || (lost_sticky_q && !(write && access_addr == ADDR_STATUS_CLR && access_wdata[14]));
 
     // LOCK LOSSES
     // A write clears the count, and a loss in the same cycle is counted after the clear, so that no
