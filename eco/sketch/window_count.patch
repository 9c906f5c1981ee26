# ===========================================================================
# window_count.patch - sender's restart window counted in 18 bits
# ===========================================================================

--- a/rtl/link_sched.v
+++ b/rtl/link_sched.v
@@ -212,7 +212,7 @@
     reg         started;
     reg  [63:0] warm_count;
     reg  [3:0]  warm;
-    reg  [16:0] restart_count;
+    reg  [17:0] restart_count;
     wire [3:0]  ok_rise;
     wire        car_rise;
     wire        restart;
@@ -245,15 +245,15 @@
     // segment could carry the flag to the far end then.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            restart_count <= 17'd0;
+            restart_count <= 18'd0;
         end else if (sweep_ending) begin
-            restart_count <= {timeout, 1'b0} + 17'd8;
-        end else if ((restart_count != 17'd0) & |car_ok) begin
-            restart_count <= restart_count - 17'd1;
+            restart_count <= {1'b0, timeout, 1'b0} + 18'd8;
+        end else if ((restart_count != 18'd0) & |car_ok) begin
+            restart_count <= restart_count - 18'd1;
         end
     end
 
-    assign restart = (restart_count != 17'd0);
+    assign restart = (restart_count != 18'd0);
 
     // =======================================================================
     // Segment cut
