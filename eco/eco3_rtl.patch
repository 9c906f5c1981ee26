--- a/rtl/car_deframer.v
+++ b/rtl/car_deframer.v
@@ -26,7 +26,7 @@
     output wire [63:0] pay_data,
     input  wire        pay_ack,
     output reg         fill_pend,
-    output wire [37:0] fill_data,
+    output wire [38:0] fill_data,
     input  wire        fill_ack,
 
     // resequencer
@@ -34,6 +34,7 @@
     output wire        seg_open,
     output wire [11:0] seg_seq,
     output wire        seg_restart,
+    output wire        seg_flag_done,
     output wire        seg_bad
 );
 
@@ -143,6 +144,9 @@
     reg [5:0]  need;
     reg [4:0]  used;
     reg [31:0] seg_hdr;
+    reg        seg_mark;
+    reg        last_flag;
+    reg        mark_due;
     reg        idle_wait;
     reg [8:0]  silence;
     reg        bad_late;
@@ -249,6 +253,28 @@
         end
     end
 
+    // A header with RESTART after one without starts a restart window on
+    // this carrier. The start is marked on the first segment that the
+    // buffer keeps, so that a window whose first segments were dropped
+    // whole for want of space is still seen at the resequencer.
+    wire hdr_accept;
+    wire window_start;
+
+    assign hdr_accept   = hdr_in & hdr_ok;
+    assign window_start = word_data[15] & ~last_flag;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            last_flag <= 1'b0;
+            mark_due  <= 1'b0;
+            seg_mark  <= 1'b0;
+        end else if (hdr_accept) begin
+            last_flag <= word_data[15];
+            mark_due  <= buf_space ? 1'b0 : (mark_due | window_start);
+            seg_mark  <= buf_space ? (mark_due | window_start) : seg_mark;
+        end
+    end
+
     wire hdr_clk;
 
     lag_clk_gate u_hdr_gate (
@@ -320,6 +346,7 @@
 
     // header word with its buffer count and truncation flag
     reg  [37:0] fill_word;
+    reg         fill_mark;
     wire        fill_clk;
 
     lag_clk_gate u_fill_gate (
@@ -333,7 +360,16 @@
         fill_word <= idle_go ? {6'd0, seg_hdr} : {end_trunc, end_used, seg_hdr};
     end
 
-    assign fill_data = fill_word;
+    // the window mark beside the gated header word, a bank too small to gate
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            fill_mark <= 1'b0;
+        end else if (buf_fill) begin
+            fill_mark <= seg_mark;
+        end
+    end
+
+    assign fill_data = {fill_mark, fill_word};
 
     // =======================================================================
     // Resequencer status
@@ -343,6 +379,7 @@
     assign seg_open    = in_seg;
     assign seg_seq     = seg_hdr[31:20];
     assign seg_restart = seg_hdr[15];
+    assign seg_flag_done = (seg_end | idle_go) & seg_hdr[15];
     assign seg_bad     = end_trunc | hdr_reject | bad_late;
 
 endmodule
--- a/rtl/lag_top.v
+++ b/rtl/lag_top.v
@@ -587,7 +587,7 @@
     wire [255:0] rx_pay_data;
     wire [3:0]   rx_pay_ack;
     wire [3:0]   rx_fill_pend;
-    wire [151:0] rx_fill_data;
+    wire [155:0] rx_fill_data;
     wire [3:0]   rx_fill_ack;
 
     // deframers to resequencer
@@ -595,6 +595,7 @@
     wire [3:0]   rx_seg_open;
     wire [47:0]  rx_seg_seq;
     wire [3:0]   rx_seg_restart;
+    wire [3:0]   rx_seg_flag_done;
     wire [3:0]   rx_seg_bad;
 
     // reorder buffer and resequencer
@@ -617,30 +618,31 @@
             car_deframer #(
                 .SLOT (k)
             ) u_deframer (
-                .clk_car     (clk_car_g),
-                .rst_car_n   (rst_car_sn),
-                .clk         (clk_core_g),
-                .rst_n       (rst_core_sn),
-                .scan_en     (scan_en),
-                .car_phase   (car_phase),
-                .rx_data     (car_rx_data[32 * k +: 32]),
-                .rx_valid    (car_rx_valid[k]),
-                .rx_sof      (car_rx_sof[k]),
-                .buf_resv    (rx_resv[k]),
-                .buf_pay     (rx_pay[k]),
-                .buf_fill    (rx_fill[k]),
-                .buf_space   (rx_space[k]),
-                .pay_pend    (rx_pay_pend[k]),
-                .pay_data    (rx_pay_data[64 * k +: 64]),
-                .pay_ack     (rx_pay_ack[k]),
-                .fill_pend   (rx_fill_pend[k]),
-                .fill_data   (rx_fill_data[38 * k +: 38]),
-                .fill_ack    (rx_fill_ack[k]),
-                .word_seen   (rx_word_seen[k]),
-                .seg_open    (rx_seg_open[k]),
-                .seg_seq     (rx_seg_seq[12 * k +: 12]),
-                .seg_restart (rx_seg_restart[k]),
-                .seg_bad     (rx_seg_bad[k])
+                .clk_car       (clk_car_g),
+                .rst_car_n     (rst_car_sn),
+                .clk           (clk_core_g),
+                .rst_n         (rst_core_sn),
+                .scan_en       (scan_en),
+                .car_phase     (car_phase),
+                .rx_data       (car_rx_data[32 * k +: 32]),
+                .rx_valid      (car_rx_valid[k]),
+                .rx_sof        (car_rx_sof[k]),
+                .buf_resv      (rx_resv[k]),
+                .buf_pay       (rx_pay[k]),
+                .buf_fill      (rx_fill[k]),
+                .buf_space     (rx_space[k]),
+                .pay_pend      (rx_pay_pend[k]),
+                .pay_data      (rx_pay_data[64 * k +: 64]),
+                .pay_ack       (rx_pay_ack[k]),
+                .fill_pend     (rx_fill_pend[k]),
+                .fill_data     (rx_fill_data[39 * k +: 39]),
+                .fill_ack      (rx_fill_ack[k]),
+                .word_seen     (rx_word_seen[k]),
+                .seg_open      (rx_seg_open[k]),
+                .seg_seq       (rx_seg_seq[12 * k +: 12]),
+                .seg_restart   (rx_seg_restart[k]),
+                .seg_flag_done (rx_seg_flag_done[k]),
+                .seg_bad       (rx_seg_bad[k])
             );
         end
     endgenerate
@@ -689,6 +691,7 @@
         .seg_open        (rx_seg_open),
         .seg_seq         (rx_seg_seq),
         .seg_restart     (rx_seg_restart),
+        .seg_flag_done   (rx_seg_flag_done),
         .seg_bad         (rx_seg_bad),
         .rob_rd_data     (rob_rd_data),
         .head_load       (rx_head_load),
--- a/rtl/reorder_buf.v
+++ b/rtl/reorder_buf.v
@@ -16,7 +16,7 @@
     input  wire [255:0] df_pay_data,
     output wire [3:0]   df_pay_ack,
     input  wire [3:0]   df_fill_pend,
-    input  wire [151:0] df_fill_data,
+    input  wire [155:0] df_fill_data,
     output wire [3:0]   df_fill_ack,
 
     // resequencer
@@ -269,7 +269,7 @@
             rob_wr_data <= df_pay_data[64*grant_car +: 64];
         end else begin
             rob_wr_addr <= fill_addr[9*grant_car +: 9];
-            rob_wr_data <= {26'd0, df_fill_data[38*grant_car +: 38]};
+            rob_wr_data <= {25'd0, df_fill_data[39*grant_car +: 39]};
         end
     end
 
--- a/rtl/reseq.v
+++ b/rtl/reseq.v
@@ -14,6 +14,7 @@
     input  wire [3:0]   seg_open,
     input  wire [47:0]  seg_seq,
     input  wire [3:0]   seg_restart,
+    input  wire [3:0]   seg_flag_done,
     input  wire [3:0]   seg_bad,
 
     // reorder buffer
@@ -72,11 +73,16 @@
 
     reg [15:0] timeout;
 
-    // sampled in the core cycle that ends at the next clk_cfg edge
+    // Sampled in the core cycle that ends at the next clk_cfg edge. A new
+    // value, a cfg reset's default included, waits for the restart hold to
+    // end, because the hold and the activity counts must keep the value
+    // that the far end's window was counted with.
+    reg hold;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             timeout <= 16'd1140;
-        end else if (cfg_phase) begin
+        end else if (cfg_phase & ~hold) begin
             timeout <= (set_timeout < 16'd64) ? 16'd64 : set_timeout;
         end
     end
@@ -91,6 +97,7 @@
     wire [3:0]  head_last;
     wire [7:0]  head_kind;
     wire [3:0]  head_restart;
+    wire [3:0]  head_window;
     wire [31:0] head_length;
     wire [19:0] head_used;
     wire [3:0]  head_trunc;
@@ -120,7 +127,6 @@
     reg        acquiring;
     reg        candidate;
     reg  [1:0] refine;
-    reg        hold;
     reg [1:0]  hold_part;
     reg [15:0] hold_count;
     reg [15:0] timer;
@@ -131,6 +137,10 @@
     wire       mark_go;
     wire [3:0] active;
 
+    reg  [3:0] flag_seen;
+    reg  [3:0] head_fresh;
+    reg  [35:0] flag_wait;
+    reg  [3:0] waiting;
     wire       hold_drop;
     wire       flagged_due;
     wire       hold_renew;
@@ -138,16 +148,36 @@
     wire       restart_seen;
     wire       normal;
 
-    // A flagged segment that is still arriving, or whose release waits on
-    // m_axis, renews the hold as its head does. A count that only paused
-    // could resume one cycle short of its end while the head is still up to
-    // 13 cycles away. No head is fetched for the carrier under release, so
-    // its header register still holds the released segment's RESTART.
-    assign flagged_due  = |(seg_open & seg_restart) | (rel_busy & head_restart[rel_sel]);
+    // A flagged segment that is still arriving, waits in the buffer, or
+    // whose release waits on m_axis, renews the hold as its head does. A
+    // count that only paused could resume one cycle short of its end while
+    // the head is still up to 13 cycles away. No head is fetched for the
+    // carrier under release, so its header register still holds the
+    // released segment's RESTART.
+    always @(*) begin
+        for (k = 0; k < 4; k = k + 1) begin
+            waiting[k] = (flag_wait[9*k +: 9] != 9'd0);
+        end
+    end
+
+    assign flagged_due  = |(seg_open & seg_restart) | |waiting | (rel_busy & head_restart[rel_sel]);
     assign hold_drop    = hold & (hold_part == 2'd0);
     assign hold_renew   = hold & (hold_part != 2'd0) & (|(head_valid & head_restart) | flagged_due);
-    assign old          = head_valid & ~head_restart & {4{hold_drop}};
-    assign restart_seen = ~hold & |(head_valid & head_restart);
+
+    // A carrier brings its old segments, then the flagged ones of a restart
+    // window, then plain ones again, and its deframer marks the first kept
+    // segment of each window. Once a carrier has shown a flagged or marked
+    // head in the hold, its plain heads are new numbering and are kept. A
+    // marked head starts a restart outside the hold, also when the window's
+    // flagged segments were all lost, and a further one inside it on a
+    // carrier that has shown its window; it counts in its first cycle
+    // alone, since the head itself sets flag_seen.
+    wire [3:0] window_new;
+
+    assign window_new   = head_valid & head_fresh & head_window;
+    assign old          = head_valid & ~head_restart & ~head_window & ~flag_seen & {4{hold_drop}};
+    assign restart_seen = |(head_valid & head_restart & ~{4{hold}})
+                        | |(window_new & (~{4{hold}} | flag_seen));
     assign normal       = ~acquiring & ~restart_seen;
 
     // rule 1, drop
@@ -179,8 +209,8 @@
 
     assign fetching = |(queued & ~head_valid);
 
-    // A full buffer skips nothing in a cycle that drops a head, because the
-    // next segment of that stream may be E.
+    // Nothing is skipped in a cycle that drops a head, because the next
+    // segment of that stream may be E and is not yet being read.
     wire [3:0] passed;
     wire       missing;
     wire       all_passed;
@@ -191,7 +221,7 @@
     assign missing    = ~|at_expected;
     assign all_passed = |active & ~|(active & ~passed);
     assign expired    = (timer >= timeout);
-    assign skip       = normal & missing & ~fetching & (all_passed | expired | (free_low & ~|gone));
+    assign skip       = normal & missing & ~fetching & ~|gone & (all_passed | expired | free_low);
 
     always @(*) begin
         rel_car = 2'd0;
@@ -276,6 +306,9 @@
             stale_count  <= 17'd0;
             skip_pend    <= 1'b0;
             restart_pend <= 1'b0;
+            flag_seen    <= 4'd0;
+            head_fresh   <= 4'd0;
+            flag_wait    <= 36'd0;
         end else begin
             // E
             if (acquire_first | acquire_older) begin
@@ -322,6 +355,24 @@
                 end
             end
 
+            // carriers that have shown their window in this hold
+            head_fresh <= head_load;
+            if (restart_seen) begin
+                flag_seen <= window_new;
+            end else if (~hold) begin
+                flag_seen <= 4'd0;
+            end else begin
+                flag_seen <= flag_seen | (head_valid & (head_restart | head_window));
+            end
+
+            // Flagged segments kept in the buffer and not yet loaded as
+            // heads, idle ones included, counted from their end at the
+            // deframer
+            for (k = 0; k < 4; k = k + 1) begin
+                flag_wait[9*k +: 9] <= flag_wait[9*k +: 9] + {8'd0, seg_flag_done[k]}
+                                     - {8'd0, head_load[k] & rob_rd_data[15]};
+            end
+
             // missing-number timer
             if (expected_load) begin
                 timer <= 16'd0;
@@ -380,6 +431,7 @@
         for (car = 0; car < 4; car = car + 1) begin : g_head
             wire       head_clk;
             reg [30:0] header;
+            reg        window;
 
             lag_clk_gate u_head_gate (
                 .clk         (clk),
@@ -392,6 +444,16 @@
                 header <= {rob_rd_data[37:32], rob_rd_data[31:7]};
             end
 
+            // window mark, a bank too small to gate
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    window <= 1'b0;
+                end else if (head_load[car]) begin
+                    window <= rob_rd_data[38];
+                end
+            end
+
+            assign head_window[car]         = window;
             assign head_trunc[car]          = header[30];
             assign head_used[5*car +: 5]    = header[29:25];
             assign head_seq[12*car +: 12]   = header[24:13];
