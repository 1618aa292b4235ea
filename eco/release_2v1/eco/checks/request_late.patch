# the host drops its request one reg_clk cycle after reg_req falls
--- a/rtl/ppm_reg_port_host.sv
+++ b/rtl/ppm_reg_port_host.sv
@@ -48,12 +48,14 @@
     assign start    = reg_req && !request && !ack_sync && out_of_reset;
     assign ack_rise = ack_sync && request && !acked;
 
+    logic reg_req_late;
+    always_ff @(posedge reg_clk) reg_req_late <= reg_req;
     always_ff @(posedge reg_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
             request <= 1'b0;
         end else if (start) begin
             request <= 1'b1;
-        end else if (!reg_req) begin
+        end else if (!reg_req && !reg_req_late) begin
             request <= 1'b0;
         end
     end
