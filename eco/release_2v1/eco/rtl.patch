diff -ruN a/rtl/ppm_reg_file.sv b/rtl/ppm_reg_file.sv
--- a/rtl/ppm_reg_file.sv	2026-12-24 09:08:16.279010655 +0000
+++ b/rtl/ppm_reg_file.sv	2026-12-24 09:10:25.068381529 +0000
@@ -68,7 +68,13 @@
     input  logic [31:0]   ebuf_drops,
     input  logic [12:0]   track_offset,
     input  logic          lock_lost,        // one cycle after each lock loss
-    input  logic [7:0]    metal_revision    // from the metal-programmable ties
+    input  logic [7:0]    metal_revision,   // from the metal-programmable ties
+
+    // Spare flops of the register file's island, taken into use by release 2.1
+    output logic          lost_sticky_d,
+    input  logic          lost_sticky_q,
+    output logic          read_status_d,
+    input  logic          read_status_q
 );
 
     // ADDRESSES
@@ -227,6 +233,11 @@
 
     assign status_word = {18'd0, cur_width, cur_order, no_signal, auto_locked, sticky_q, switch_pending, locked, search_done, search_busy};
 
+    // LOCK LOST, STICKY
+    // STATUS[14] is held in a spare flop of the island, so the bit's next state leaves this unit. A loss
+    // in the cycle of its clear sets the bit, so no loss is lost.
+    assign lost_sticky_d = lock_lost || (lost_sticky_q && !(write && access_addr == ADDR_STATUS_CLR && access_wdata[14]));
+
     // LOCK LOSSES
     // A write clears the count, and a loss in the same cycle is counted after the clear, so that no
     // loss is lost. The count stops at its largest value.
@@ -355,7 +366,10 @@
         end
     end
 
-    assign read_data = read_register_q | read_table_q | read_result_q | {16'd0, read_losses_q};
+    // Fifth part, on a spare flop: STATUS[14] joins the answer beside the count's part.
+    assign read_status_d = access_valid ? (access_addr == ADDR_STATUS && lost_sticky_q) : read_status_q;
+
+    assign read_data = read_register_q | read_table_q | read_result_q | {16'd0, read_losses_q} | {17'd0, read_status_q, 14'd0};
 
     // A register read ends one cycle after its access, a template access with
     // the correlator's answer, anything else at once. Writes and refused reads
diff -ruN a/rtl/ppm_spare_island.sv b/rtl/ppm_spare_island.sv
--- a/rtl/ppm_spare_island.sv	2026-12-24 09:08:16.279834458 +0000
+++ b/rtl/ppm_spare_island.sv	2026-12-24 09:08:16.448594548 +0000
@@ -11,10 +11,13 @@
     parameter int BUFFERS_2  = 4,
     parameter int BUFFERS_4  = 2,
     parameter int BUFFERS_8  = 2,
-    parameter int DELAYS     = 0
+    parameter int DELAYS     = 0,
+    parameter logic [63:0] USED_FLOPS = '0     // flops that a metal-only change has taken into use
 ) (
-    input  logic clk,
-    input  logic rst_n
+    input  logic             clk,
+    input  logic             rst_n,
+    input  logic [FLOPS-1:0] flop_d,
+    output logic [FLOPS-1:0] flop_q
 );
 
     // The inputs of each cell are held by a tie cell of its own, and every output is left open, so
@@ -25,7 +28,9 @@
     for (genvar i = 0; i < FLOPS; i++) begin : g_flop
         logic tie;
         (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
-        (* keep *) sg13g2_dfrbpq_1 u_cell (.CLK (clk), .D (tie), .RESET_B (rst_n), .Q ());
+        logic data;
+        assign data = USED_FLOPS[i] ? flop_d[i] : tie;
+        (* keep *) sg13g2_dfrbpq_1 u_cell (.CLK (clk), .D (data), .RESET_B (rst_n), .Q (flop_q[i]));
     end
 
     // GATES
diff -ruN a/rtl/ppmrx.sv b/rtl/ppmrx.sv
--- a/rtl/ppmrx.sv	2026-12-24 09:08:16.280074017 +0000
+++ b/rtl/ppmrx.sv	2026-12-24 09:10:29.737886650 +0000
@@ -147,6 +147,11 @@
     logic [12:0]  track_offset;
     logic         lock_lost;
     logic [7:0]   metal_revision;
+    logic         lost_sticky_d;
+    logic         lost_sticky_q;
+    logic         read_status_d;
+    logic         read_status_q;
+    logic [33:0]  unused_regs_q;
 
     logic         ebuf_overflow;
     logic [31:0]  ebuf_drops;
@@ -229,7 +234,11 @@
         .ebuf_drops      (ebuf_drops),
         .track_offset    (track_offset),
         .lock_lost       (lock_lost),
-        .metal_revision  (metal_revision)
+        .metal_revision  (metal_revision),
+        .lost_sticky_d   (lost_sticky_d),
+        .lost_sticky_q   (lost_sticky_q),
+        .read_status_d   (read_status_d),
+        .read_status_q   (read_status_q)
     );
 
     // HYPOTHESIS LANES
@@ -556,10 +565,10 @@
     );
 
     // METAL REVISION
-    // Release 2.0 reads 0 in every bit.
+    // Release 2.1 sets bit 0.
     for (genvar i = 0; i < 8; i++) begin : u_metal_revision
         ppm_metal_tie #(
-            .VALUE (1'b0)
+            .VALUE (i == 0)
         ) u_bit (
             .value (metal_revision[i])
         );
@@ -580,8 +589,10 @@
     // Islands for later metal-only changes, sized and placed by unit (doc/plan.rst, Spare cells).
     // The flops run on the free clock and the synchronized reset of their domain.
     ppm_spare_island u_spare_port (
-        .clk   (reg_clk),
-        .rst_n (port_rst_n)
+        .clk    (reg_clk),
+        .rst_n  (port_rst_n),
+        .flop_d ('0),
+        .flop_q ()
     );
 
     ppm_spare_island #(
@@ -596,10 +607,13 @@
         .BUFFERS_2 (30),
         .BUFFERS_4 (16),
         .BUFFERS_8 (6),
-        .DELAYS    (4)
+        .DELAYS    (4),
+        .USED_FLOPS (64'h8_0000_0001)   // flop 0: STATUS[14], flop 35: its read part
     ) u_spare_regs (
-        .clk   (clk),
-        .rst_n (core_rst_n)
+        .clk    (clk),
+        .rst_n  (core_rst_n),
+        .flop_d ({read_status_d, 34'd0, lost_sticky_d}),
+        .flop_q ({read_status_q, unused_regs_q, lost_sticky_q})
     );
 
     ppm_spare_island #(
@@ -616,40 +630,54 @@
         .BUFFERS_8 (4),
         .DELAYS    (2)
     ) u_spare_corr (
-        .clk   (clk),
-        .rst_n (core_rst_n)
+        .clk    (clk),
+        .rst_n  (core_rst_n),
+        .flop_d ('0),
+        .flop_q ()
     );
 
     ppm_spare_island u_spare_metric (
-        .clk   (clk),
-        .rst_n (core_rst_n)
+        .clk    (clk),
+        .rst_n  (core_rst_n),
+        .flop_d ('0),
+        .flop_q ()
     );
 
     for (genvar row = 0; row < N_LANES / 4; row++) begin : u_spare_row
         ppm_spare_island u_west (
-            .clk   (clk),
-            .rst_n (core_rst_n)
+            .clk    (clk),
+            .rst_n  (core_rst_n),
+            .flop_d ('0),
+            .flop_q ()
         );
 
         ppm_spare_island u_east (
-            .clk   (clk),
-            .rst_n (core_rst_n)
+            .clk    (clk),
+            .rst_n  (core_rst_n),
+            .flop_d ('0),
+            .flop_q ()
         );
 
         ppm_spare_island u_table (
-            .clk   (clk),
-            .rst_n (core_rst_n)
+            .clk    (clk),
+            .rst_n  (core_rst_n),
+            .flop_d ('0),
+            .flop_q ()
         );
     end
 
     ppm_spare_island u_spare_ebuf (
-        .clk   (clk),
-        .rst_n (core_rst_n)
+        .clk    (clk),
+        .rst_n  (core_rst_n),
+        .flop_d ('0),
+        .flop_q ()
     );
 
     ppm_spare_island u_spare_fbus (
-        .clk   (clk),
-        .rst_n (core_rst_n)
+        .clk    (clk),
+        .rst_n  (core_rst_n),
+        .flop_d ('0),
+        .flop_q ()
     );
 
 endmodule
