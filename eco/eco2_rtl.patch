# ===========================================================================
# eco2_rtl.patch - count stop of the restart hold
# ===========================================================================

--- a/rtl/reseq.v
+++ b/rtl/reseq.v
@@ -13,6 +13,7 @@
     input  wire [3:0]   word_seen,
     input  wire [3:0]   seg_open,
     input  wire [47:0]  seg_seq,
+    input  wire [3:0]   seg_restart,
     input  wire [3:0]   seg_bad,
 
     // reorder buffer
@@ -22,6 +23,7 @@
     input  wire [3:0]   queued,
     input  wire         rel_issue,
     input  wire         rel_busy,
+    input  wire [1:0]   rel_sel,
     input  wire         free_low,
     output wire         rel_start,
     output reg  [1:0]   rel_car,
@@ -130,13 +132,20 @@
     wire [3:0] active;
 
     wire       hold_drop;
+    wire       flagged_due;
     wire       hold_renew;
     wire [3:0] old;
     wire       restart_seen;
     wire       normal;
 
+    // A flagged segment that is still arriving, or whose release waits on
+    // m_axis, renews the hold as its head does. A count that only paused
+    // could resume one cycle short of its end while the head is still up to
+    // 13 cycles away. No head is fetched for the carrier under release, so
+    // its header register still holds the released segment's RESTART.
+    assign flagged_due  = |(seg_open & seg_restart) | (rel_busy & head_restart[rel_sel]);
     assign hold_drop    = hold & (hold_part == 2'd0);
-    assign hold_renew   = hold & (hold_part != 2'd0) & |(head_valid & head_restart);
+    assign hold_renew   = hold & (hold_part != 2'd0) & (|(head_valid & head_restart) | flagged_due);
     assign old          = head_valid & ~head_restart & {4{hold_drop}};
     assign restart_seen = ~hold & |(head_valid & head_restart);
     assign normal       = ~acquiring & ~restart_seen;
--- a/rtl/reorder_buf.v
+++ b/rtl/reorder_buf.v
@@ -25,6 +25,7 @@
     input  wire [4:0]   rel_words,
     input  wire         rel_credit,
     output reg          rel_busy,
+    output reg  [1:0]   rel_sel,
     output wire         rel_issue,
     input  wire [3:0]   drop,
     input  wire [19:0]  drop_words,
@@ -254,7 +255,6 @@
     reg [3:0]  head_busy;
     reg [35:0] seg_count;
     reg [19:0] skip_left;
-    reg [1:0]  rel_sel;
     reg [4:0]  rel_left;
 
     // operation of the cycle: head fetch, release word or skip
--- a/rtl/car_deframer.v
+++ b/rtl/car_deframer.v
@@ -33,6 +33,7 @@
     output wire        word_seen,
     output wire        seg_open,
     output wire [11:0] seg_seq,
+    output wire        seg_restart,
     output wire        seg_bad
 );
 
@@ -338,9 +339,10 @@
     // Resequencer status
     // =======================================================================
 
-    assign word_seen = word_in;
-    assign seg_open  = in_seg;
-    assign seg_seq   = seg_hdr[31:20];
-    assign seg_bad   = end_trunc | hdr_reject | bad_late;
+    assign word_seen   = word_in;
+    assign seg_open    = in_seg;
+    assign seg_seq     = seg_hdr[31:20];
+    assign seg_restart = seg_hdr[15];
+    assign seg_bad     = end_trunc | hdr_reject | bad_late;
 
 endmodule
--- a/rtl/lag_top.v
+++ b/rtl/lag_top.v
@@ -590,6 +590,7 @@
     wire [3:0]   rx_word_seen;
     wire [3:0]   rx_seg_open;
     wire [47:0]  rx_seg_seq;
+    wire [3:0]   rx_seg_restart;
     wire [3:0]   rx_seg_bad;
 
     // reorder buffer and resequencer
@@ -598,6 +599,7 @@
     wire [4:0]   rx_rel_words;
     wire         rx_rel_credit;
     wire         rx_rel_busy;
+    wire [1:0]   rx_rel_sel;
     wire         rx_rel_issue;
     wire [3:0]   rx_drop;
     wire [19:0]  rx_drop_words;
@@ -611,29 +613,30 @@
             car_deframer #(
                 .SLOT (k)
             ) u_deframer (
-                .clk_car   (clk_car_g),
-                .rst_car_n (rst_car_sn),
-                .clk       (clk_core_g),
-                .rst_n     (rst_core_sn),
-                .scan_en   (scan_en),
-                .car_phase (car_phase),
-                .rx_data   (car_rx_data[32 * k +: 32]),
-                .rx_valid  (car_rx_valid[k]),
-                .rx_sof    (car_rx_sof[k]),
-                .buf_resv  (rx_resv[k]),
-                .buf_pay   (rx_pay[k]),
-                .buf_fill  (rx_fill[k]),
-                .buf_space (rx_space[k]),
-                .pay_pend  (rx_pay_pend[k]),
-                .pay_data  (rx_pay_data[64 * k +: 64]),
-                .pay_ack   (rx_pay_ack[k]),
-                .fill_pend (rx_fill_pend[k]),
-                .fill_data (rx_fill_data[38 * k +: 38]),
-                .fill_ack  (rx_fill_ack[k]),
-                .word_seen (rx_word_seen[k]),
-                .seg_open  (rx_seg_open[k]),
-                .seg_seq   (rx_seg_seq[12 * k +: 12]),
-                .seg_bad   (rx_seg_bad[k])
+                .clk_car     (clk_car_g),
+                .rst_car_n   (rst_car_sn),
+                .clk         (clk_core_g),
+                .rst_n       (rst_core_sn),
+                .scan_en     (scan_en),
+                .car_phase   (car_phase),
+                .rx_data     (car_rx_data[32 * k +: 32]),
+                .rx_valid    (car_rx_valid[k]),
+                .rx_sof      (car_rx_sof[k]),
+                .buf_resv    (rx_resv[k]),
+                .buf_pay     (rx_pay[k]),
+                .buf_fill    (rx_fill[k]),
+                .buf_space   (rx_space[k]),
+                .pay_pend    (rx_pay_pend[k]),
+                .pay_data    (rx_pay_data[64 * k +: 64]),
+                .pay_ack     (rx_pay_ack[k]),
+                .fill_pend   (rx_fill_pend[k]),
+                .fill_data   (rx_fill_data[38 * k +: 38]),
+                .fill_ack    (rx_fill_ack[k]),
+                .word_seen   (rx_word_seen[k]),
+                .seg_open    (rx_seg_open[k]),
+                .seg_seq     (rx_seg_seq[12 * k +: 12]),
+                .seg_restart (rx_seg_restart[k]),
+                .seg_bad     (rx_seg_bad[k])
             );
         end
     endgenerate
@@ -657,6 +660,7 @@
         .rel_words    (rx_rel_words),
         .rel_credit   (rx_rel_credit),
         .rel_busy     (rx_rel_busy),
+        .rel_sel      (rx_rel_sel),
         .rel_issue    (rx_rel_issue),
         .drop         (rx_drop),
         .drop_words   (rx_drop_words),
@@ -680,6 +684,7 @@
         .word_seen       (rx_word_seen),
         .seg_open        (rx_seg_open),
         .seg_seq         (rx_seg_seq),
+        .seg_restart     (rx_seg_restart),
         .seg_bad         (rx_seg_bad),
         .rob_rd_data     (rob_rd_data),
         .head_load       (rx_head_load),
@@ -687,6 +692,7 @@
         .queued          (rx_queued),
         .rel_issue       (rx_rel_issue),
         .rel_busy        (rx_rel_busy),
+        .rel_sel         (rx_rel_sel),
         .free_low        (rx_free_low),
         .rel_start       (rx_rel_start),
         .rel_car         (rx_rel_car),
