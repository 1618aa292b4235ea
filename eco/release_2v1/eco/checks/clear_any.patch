# every STATUS_CLR write clears the bit, whatever its bit 14
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -236,7 +236,7 @@
     // LOCK LOST, STICKY
     // STATUS[14] is held in a spare flop of the island, so the bit's next state leaves this unit. A loss
     // in the cycle of its clear sets the bit, so no loss is lost.
-    assign lost_sticky_d = lock_lost || (lost_sticky_q && !(write && access_addr == ADDR_STATUS_CLR && access_wdata[14]));
+    assign lost_sticky_d = lock_lost || (lost_sticky_q && !(write && access_addr == ADDR_STATUS_CLR));
 
     // LOCK LOSSES
     // A write clears the count, and a loss in the same cycle is counted after the clear, so that no
