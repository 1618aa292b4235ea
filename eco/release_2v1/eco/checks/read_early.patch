# STATUS[14] read from the flop's input, one edge early
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -367,7 +367,7 @@
     end
 
     // Fifth part, on a spare flop: STATUS[14] joins the answer beside the count's part.
-    assign read_status_d = access_valid ? (access_addr == ADDR_STATUS && lost_sticky_q) : read_status_q;
+    assign read_status_d = access_valid ? (access_addr == ADDR_STATUS && lost_sticky_d) : read_status_q;
 
     assign read_data = read_register_q | read_table_q | read_result_q | {16'd0, read_losses_q} | {17'd0, read_status_q, 14'd0};
 
