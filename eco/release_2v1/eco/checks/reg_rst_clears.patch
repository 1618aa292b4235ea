# the two flops also cleared by reg_rst_n
--- a/rtl/ppmrx.sv
+++ b/rtl/ppmrx.sv
@@ -611,7 +611,7 @@
         .USED_FLOPS (64'h8_0000_0001)   // flop 0: STATUS[14], flop 35: its read part
     ) u_spare_regs (
         .clk    (clk),
-        .rst_n  (core_rst_n),
+        .rst_n  (core_rst_n & port_rst_n),
         .flop_d ({read_status_d, 34'd0, lost_sticky_d}),
         .flop_q ({read_status_q, unused_regs_q, lost_sticky_q})
     );
