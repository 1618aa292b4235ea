# the bit set by a slot restart
--- a/rtl/ppmrx.sv
+++ b/rtl/ppmrx.sv
@@ -612,7 +612,7 @@
     ) u_spare_regs (
         .clk    (clk),
         .rst_n  (core_rst_n),
-        .flop_d ({read_status_d, 34'd0, lost_sticky_d}),
+        .flop_d ({read_status_d, 34'd0, lost_sticky_d | restart}),
         .flop_q ({read_status_q, unused_regs_q, lost_sticky_q})
     );
 
