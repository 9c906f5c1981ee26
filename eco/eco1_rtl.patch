diff --git a/rtl/lag_regs.v b/rtl/lag_regs.v
index 78d4cb3..0c1fdc3 100644
--- a/rtl/lag_regs.v
+++ b/rtl/lag_regs.v
@@ -211,9 +211,15 @@ module lag_regs (
         end
     end
 
-    // TIMEOUT reads back as written; values below 64 leave here as 64
+    // TIMEOUT reads back as written; its use is raised to the floor of the
+    // MIN_CODE setting, which is never below 64
+    lag_timeout_floor u_timeout_floor (
+        .min_code     (min_code),
+        .timeout      (timeout),
+        .timeout_used (set_timeout)
+    );
+
     assign set_min_code = min_code;
-    assign set_timeout  = (timeout[15:6] == 10'd0) ? 16'd64 : timeout;
     assign set_refresh  = refresh;
 
     // per carrier
diff --git a/rtl/lag_timeout_floor.v b/rtl/lag_timeout_floor.v
new file mode 100644
index 0000000..b92fdf7
--- /dev/null
+++ b/rtl/lag_timeout_floor.v
@@ -0,0 +1,55 @@
+// ===========================================================================
+// lag_timeout_floor.v - floor of TIMEOUT's use by MIN_CODE
+// ===========================================================================
+
+module lag_timeout_floor (
+    input  wire [7:0]  min_code,
+    input  wire [15:0] timeout,
+    output wire [15:0] timeout_used
+);
+
+    // Floor in core cycles, the larger of two gaps between flagged heads:
+    // the keep-alive interval and the longest segment time at or above the
+    // code, four core cycles to a clk_car cycle, with 16 for the receive
+    // path; and half of that gap with the deframer's silence limit of 320
+    // clk_car cycles, which ends an abandoned segment.
+    function [15:0] floor_of;
+        input integer code;
+        integer carrier_code;
+        integer words;
+        integer cycles;
+        integer longest;
+        integer total;
+        begin
+            longest = 0;
+            for (carrier_code = (code < 1) ? 1 : code; carrier_code < 256; carrier_code = carrier_code + 1) begin
+                words  = 2 * (((carrier_code + 1) / 16 > 2) ? (carrier_code + 1) / 16 : 2) + 1;
+                cycles = (words * 255 + carrier_code - 1) / carrier_code;
+                if (cycles > longest) begin
+                    longest = cycles;
+                end
+            end
+            total    = 4 * (64 + longest) + 16;
+            if (2 * (64 + longest) + 648 > total) begin
+                total = 2 * (64 + longest) + 648;
+            end
+            floor_of = total[15:0];
+        end
+    endfunction
+
+    // table by code
+    wire [15:0] floor_table [0:255];
+
+    genvar code;
+    generate
+        for (code = 0; code < 256; code = code + 1) begin : g_floor
+            assign floor_table[code] = floor_of(code);
+        end
+    endgenerate
+
+    wire [15:0] floor;
+
+    assign floor        = floor_table[min_code];
+    assign timeout_used = (timeout < floor) ? floor : timeout;
+
+endmodule
