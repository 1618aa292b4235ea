# the register port's clk side also reset by fb_rst_n
--- a/rtl/ppmrx.sv
+++ b/rtl/ppmrx.sv
@@ -166,7 +166,7 @@
         .reg_ack      (reg_ack),
         .reg_rdata    (reg_rdata),
         .clk          (clk),
-        .rst_n        (core_rst_n),
+        .rst_n        (core_rst_n & fbus_rst_n),
         .access_valid (access_valid),
         .access_we    (access_we),
         .access_addr  (access_addr),
