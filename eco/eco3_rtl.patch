--- a/rtl/reseq.v
+++ b/rtl/reseq.v
@@ -72,11 +72,16 @@
 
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
@@ -120,7 +125,6 @@
     reg        acquiring;
     reg        candidate;
     reg  [1:0] refine;
-    reg        hold;
     reg [1:0]  hold_part;
     reg [15:0] hold_count;
     reg [15:0] timer;
@@ -131,6 +135,9 @@
     wire       mark_go;
     wire [3:0] active;
 
+    reg  [3:0] flag_seen;
+    reg  [3:0] plain_seen;
+    reg  [3:0] flag_pending;
     wire       hold_drop;
     wire       flagged_due;
     wire       hold_renew;
@@ -138,16 +145,22 @@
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
+    assign flagged_due  = |(seg_open & seg_restart) | |flag_pending | (rel_busy & head_restart[rel_sel]);
     assign hold_drop    = hold & (hold_part == 2'd0);
     assign hold_renew   = hold & (hold_part != 2'd0) & (|(head_valid & head_restart) | flagged_due);
-    assign old          = head_valid & ~head_restart & {4{hold_drop}};
-    assign restart_seen = ~hold & |(head_valid & head_restart);
+
+    // A carrier sends its old segments, then the flagged ones, then plain
+    // ones again, so a plain head after a flagged one on the same carrier
+    // is new numbering and is kept, and a flagged head after that is a
+    // further restart, detected inside the hold as well.
+    assign old          = head_valid & ~head_restart & ~flag_seen & {4{hold_drop}};
+    assign restart_seen = |(head_valid & head_restart & (~{4{hold}} | plain_seen));
     assign normal       = ~acquiring & ~restart_seen;
 
     // rule 1, drop
@@ -179,8 +192,8 @@
 
     assign fetching = |(queued & ~head_valid);
 
-    // A full buffer skips nothing in a cycle that drops a head, because the
-    // next segment of that stream may be E.
+    // Nothing is skipped in a cycle that drops a head, because the next
+    // segment of that stream may be E and is not yet being read.
     wire [3:0] passed;
     wire       missing;
     wire       all_passed;
@@ -191,7 +204,7 @@
     assign missing    = ~|at_expected;
     assign all_passed = |active & ~|(active & ~passed);
     assign expired    = (timer >= timeout);
-    assign skip       = normal & missing & ~fetching & (all_passed | expired | (free_low & ~|gone));
+    assign skip       = normal & missing & ~fetching & ~|gone & (all_passed | expired | free_low);
 
     always @(*) begin
         rel_car = 2'd0;
@@ -276,6 +289,9 @@
             stale_count  <= 17'd0;
             skip_pend    <= 1'b0;
             restart_pend <= 1'b0;
+            flag_seen    <= 4'd0;
+            plain_seen   <= 4'd0;
+            flag_pending <= 4'd0;
         end else begin
             // E
             if (acquire_first | acquire_older) begin
@@ -322,6 +338,27 @@
                 end
             end
 
+            // restart order by carrier
+            if (~hold | restart_seen) begin
+                flag_seen  <= 4'd0;
+                plain_seen <= 4'd0;
+            end else begin
+                flag_seen  <= flag_seen | (head_valid & head_restart);
+                plain_seen <= plain_seen | (head_valid & ~head_restart & flag_seen);
+            end
+
+            // Flagged segments on their way to a head. The flag is cleared
+            // when a flagged header is loaded, or when the carrier has
+            // nothing queued, which also ends it for a segment that the
+            // buffer dropped whole.
+            for (k = 0; k < 4; k = k + 1) begin
+                if (seg_open[k] & seg_restart[k]) begin
+                    flag_pending[k] <= 1'b1;
+                end else if ((head_load[k] & rob_rd_data[15]) | ~queued[k]) begin
+                    flag_pending[k] <= 1'b0;
+                end
+            end
+
             // missing-number timer
             if (expected_load) begin
                 timer <= 16'd0;
