# STATUS[7:4] not cleared while STATUS[14] is set
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -221,7 +221,7 @@
     // STICKY STATUS
     // A set in the same cycle as its clear wins, so no event is lost.
     assign sticky_set   = {auto_failed, search_dropped, tmpl_local_refuse || (tmpl_done && tmpl_refused), ebuf_overflow};
-    assign sticky_clear = (write && access_addr == ADDR_STATUS_CLR) ? access_wdata[7:4] : 4'd0;
+    assign sticky_clear = (write && access_addr == ADDR_STATUS_CLR) ? access_wdata[7:4] & {4{!lost_sticky_q}} : 4'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
