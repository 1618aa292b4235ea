--- a/rtl/ppm_correlator.sv
+++ b/rtl/ppm_correlator.sv
@@ -23,6 +23,7 @@
     output logic            tmpl_refused,
     output logic            locked,
     output logic            lock_drop,
+    output logic            lock_lost,
     output logic            cw_valid,
     output logic [12:0]     cw_next
 );
@@ -372,6 +373,16 @@
     // High in the cycle before lock falls, so that the metric unit can drop what follows symbol 31.
     assign lock_drop = ~clear & mask_use & locked & check_due & ~marker_hit & (misses == corr_miss_limit);
 
+    // A lock loss as the register file counts it, one cycle after lock fell, on the free clock as the
+    // register file is.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lock_lost <= 1'b0;
+        end else begin
+            lock_lost <= lock_drop;
+        end
+    end
+
     function automatic logic [11:0] codeword_length(input logic [47:0] table_in, input logic [1:0] order);
         logic [11:0] length;
         length = table_in[12 * order +: 12];
--- a/rtl/ppm_reg_file.sv
+++ b/rtl/ppm_reg_file.sv
@@ -66,7 +66,8 @@
     input  logic [1:0]    cur_width,
     input  logic [31:0]   fe_gaps,
     input  logic [31:0]   ebuf_drops,
-    input  logic [12:0]   track_offset
+    input  logic [12:0]   track_offset,
+    input  logic          lock_lost         // one cycle after each lock loss
 );
 
     // ADDRESSES
@@ -83,6 +84,7 @@
     localparam logic [11:0] ADDR_FE_GAPS      = 12'h00A;
     localparam logic [11:0] ADDR_EBUF_DROPS   = 12'h00B;
     localparam logic [11:0] ADDR_TRACK_OFFSET = 12'h00C;
+    localparam logic [11:0] ADDR_LOCK_LOSSES  = 12'h00D;
     localparam logic [11:0] ADDR_BEST         = 12'h010;
     localparam logic [11:0] ADDR_BEST_OFFSET  = 12'h011;
     localparam logic [9:0]  PAGE_CW_LEN       = 10'h008;    // 0x020 to 0x023
@@ -114,6 +116,7 @@
     logic [3:0][11:0]       cw_len_q;
     logic [15:0][19:0]      coef_q;
     logic [15:0][3:0]       lane_hyp_q;
+    logic [15:0]            lock_losses_q;
 
     logic                   write;
     logic                   tmpl_hit;
@@ -128,6 +131,7 @@
     logic [31:0]            read_register_q;
     logic [31:0]            read_table_q;
     logic [31:0]            read_result_q;
+    logic [15:0]            read_losses_q;
     logic [31:0]            read_data;
     logic [7:4]             sticky_set;
     logic [7:4]             sticky_clear;
@@ -220,6 +224,19 @@
 
     assign status_word = {18'd0, cur_width, cur_order, no_signal, auto_locked, sticky_q, switch_pending, locked, search_done, search_busy};
 
+    // LOCK LOSSES
+    // A write clears the count, and a loss in the same cycle is counted after the clear, so that no
+    // loss is lost. The count stops at its largest value.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lock_losses_q <= '0;
+        end else if (write && access_addr == ADDR_LOCK_LOSSES) begin
+            lock_losses_q <= {15'd0, lock_lost};
+        end else if (lock_lost && lock_losses_q != '1) begin
+            lock_losses_q <= lock_losses_q + 16'd1;
+        end
+    end
+
     // TEMPLATE ACCESS
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -247,7 +264,8 @@
 
     // READ
     // The mux is split in three parts, registered apart and ORed in the
-    // answering cycle.
+    // answering cycle. The lock-loss count has a fourth part of its own, so that adding it left the
+    // register part's paths as they were.
     always_comb begin
         register_rdata = '0;
         if (access_addr == ADDR_ID) begin
@@ -319,17 +337,19 @@
             read_register_q  <= '0;
             read_table_q     <= '0;
             read_result_q    <= '0;
+            read_losses_q    <= '0;
         end else begin
             read_busy <= access_valid && !access_we && !tmpl_hit;
             if (access_valid) begin
                 read_register_q <= register_rdata;
                 read_table_q    <= table_rdata;
                 read_result_q   <= result_rdata;
+                read_losses_q   <= (access_addr == ADDR_LOCK_LOSSES) ? lock_losses_q : 16'd0;
             end
         end
     end
 
-    assign read_data = read_register_q | read_table_q | read_result_q;
+    assign read_data = read_register_q | read_table_q | read_result_q | {16'd0, read_losses_q};
 
     // A register read ends one cycle after its access, a template access with
     // the correlator's answer, anything else at once. Writes and refused reads
--- a/rtl/ppmrx.sv
+++ b/rtl/ppmrx.sv
@@ -145,6 +145,7 @@
     logic [1:0]   cur_order;
     logic [1:0]   cur_width;
     logic [12:0]  track_offset;
+    logic         lock_lost;
 
     logic         ebuf_overflow;
     logic [31:0]  ebuf_drops;
@@ -225,7 +226,8 @@
         .cur_width       (cur_width),
         .fe_gaps         (fe_gaps),
         .ebuf_drops      (ebuf_drops),
-        .track_offset    (track_offset)
+        .track_offset    (track_offset),
+        .lock_lost       (lock_lost)
     );
 
     // HYPOTHESIS LANES
@@ -507,6 +509,7 @@
         .tmpl_refused    (tmpl_refused),
         .locked          (locked),
         .lock_drop       (lock_drop),
+        .lock_lost       (lock_lost),
         .cw_valid        (cw_valid),
         .cw_next         (cw_next)
     );
