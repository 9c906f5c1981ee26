diff -ruN a/tb/lag_tb.sv tb/lag_tb.sv
--- a/tb/lag_tb.sv	2026-12-25 02:39:28.456370028 +0000
+++ b/tb/lag_tb.sv	2026-12-25 02:39:03.749561296 +0000
@@ -226,6 +226,7 @@
 
     int set_min_code;
     int set_timeout;
+    int timeout_floors [256];
     int set_refresh;
     int set_weight   [4];
     int set_override [4];
@@ -258,8 +259,11 @@
         return set_min_code == 0 ? 1 : set_min_code;
     endfunction
 
+    // TIMEOUT in use, raised to the floor of MIN_CODE
     function automatic int timeout_effective();
-        return set_timeout < 64 ? 64 : set_timeout;
+        int floor;
+        floor = timeout_floors[min_code_effective()];
+        return set_timeout < floor ? floor : set_timeout;
     endfunction
 
     function automatic int bench_code(input int k);
@@ -267,8 +271,11 @@
     endfunction
 
     function automatic void settings_default();
+        int used;
+        used = timeout_effective();
         set_min_code = 16;
-        timeout_moving(1140);
+        set_timeout  = 1140;
+        timeout_moving(used);
         set_refresh  = 12000;
         for (int k = 0; k < 4; k++) begin
             set_weight[k]   = 255;
@@ -1354,10 +1361,11 @@
         return item;
     endfunction
 
-    function automatic void far_restart(input int hold_cycles);
+    // the far end's window, 2 x TIMEOUT's use + 8 cycles with a carrier up
+    function automatic void far_restart();
         far_table.clear();
         far_seq = 0;
-        far_restart_until = core_cycle + hold_cycles;
+        far_restart_until = core_cycle + 2 * timeout_effective() + 8;
         far_lossy_until   = core_cycle + 4 * 400;
         for (int i = 0; i < 512; i++)
             far_risk[i] = -2;
@@ -1633,13 +1641,21 @@
     // setting writes keep the bench's copy in step
     task automatic write_setting(input int address, input int value);
         logic [1:0] response;
+        int         used;
         settings_moving();
         axil_write(address, value, 4'hF, response);
         if (response != 2'b00)
             fail($sformatf("register port: write to %03x answered %0d", address, response));
+        used = timeout_effective();
         case (address)
-            REG_MIN_CODE: set_min_code = value & 8'hFF;
-            REG_TIMEOUT:  timeout_moving(value & 16'hFFFF);
+            REG_MIN_CODE: begin
+                set_min_code = value & 8'hFF;
+                timeout_moving(used);
+            end
+            REG_TIMEOUT: begin
+                set_timeout = value & 16'hFFFF;
+                timeout_moving(used);
+            end
             REG_REFRESH:  set_refresh  = value & 24'hFFFFFF;
             default: begin
                 if (address >= REG_WEIGHT && address < REG_WEIGHT + 16)
@@ -1651,12 +1667,9 @@
         settings_moving();
     endtask
 
-    // windows timed by TIMEOUT stretch or shrink with it
-    function automatic void timeout_moving(input int value);
-        int old_value;
+    // windows timed by TIMEOUT's use stretch or shrink with it, after a write of TIMEOUT or MIN_CODE
+    function automatic void timeout_moving(input int old_value);
         int new_value;
-        old_value = timeout_effective();
-        set_timeout = value;
         new_value = timeout_effective();
         if (sweep_end + 2 * new_value < restart_until)
             restart_until = sweep_end + 2 * new_value;
@@ -1813,6 +1826,8 @@
 
     task automatic bench_init();
         errors = 0;
+        for (int code = 0; code < 256; code++)
+            timeout_floors[code] = timeout_floor(code);
         random_state = 32'h2545_F491;
         core_cycle = 0;
         car_cycle  = 0;
@@ -2061,7 +2076,7 @@
         bench_init();
         $display("test %s, clk_core period %0.3f ns", test_name, period_ns);
         check_vectors_run();
-        if (test_name == "restart" || test_name == "timeout" || test_name == "faults")
+        if (test_name == "restart" || test_name == "restart_floor" || test_name == "timeout" || test_name == "faults")
             use_generator();
         if (test_name == "registers")
             check_shift_clocks();
@@ -2075,6 +2090,7 @@
             "skew":     test_skew();
             "codes":    test_codes();
             "restart":  test_restart();
+            "restart_floor": test_restart_floor();
             "timeout":  test_timeout();
             "faults":   test_faults();
             "gaps":     test_gaps();
diff -ruN a/tb/lag_tb_pkg.sv tb/lag_tb_pkg.sv
--- a/tb/lag_tb_pkg.sv	2026-12-25 02:39:28.456019782 +0000
+++ b/tb/lag_tb_pkg.sv	2026-12-25 02:39:08.569300736 +0000
@@ -85,6 +85,22 @@
         return 8 * (units < 2 ? 2 : units);
     endfunction
 
+    // least TIMEOUT in use at a MIN_CODE, in core cycles
+    function automatic int timeout_floor(input int min_code);
+        int longest;
+        int cycles;
+        longest = 0;
+        for (int code = (min_code < 1 ? 1 : min_code); code <= 255; code++) begin
+            cycles = ((segment_size(code) / 4 + 1) * 255 + code - 1) / code;
+            if (cycles > longest)
+                longest = cycles;
+        end
+        // an abandoned segment, ended by the deframer's silence limit
+        if (2 * (64 + longest) + 648 > 4 * (64 + longest) + 16)
+            return 2 * (64 + longest) + 648;
+        return 4 * (64 + longest) + 16;
+    endfunction
+
     // =======================================================================
     // Headers
     // =======================================================================
diff -ruN a/tb/lag_tb_tests.svh tb/lag_tb_tests.svh
--- a/tb/lag_tb_tests.svh	2026-12-25 02:39:28.456107937 +0000
+++ b/tb/lag_tb_tests.svh	2026-12-25 02:39:28.443777886 +0000
@@ -806,7 +806,7 @@
 
         // far-end restart while car0 still carries old segments
         far_traffic(24, 24, 96, 3000);
-        far_restart(2 * 1140);
+        far_restart();
         mark_lossy(core_cycle - 3000, core_cycle);
         scoreboard_lossy();
         // flow Y takes X's index with the same GEN, and its install is lost
@@ -873,7 +873,7 @@
         snapshot();
         read_register(REG_RX_RESTARTS, restarts_before);
         read_register(REG_RX_DROPPED, dropped_before);
-        far_restart(2 * timeout_short + 8);
+        far_restart();
         while (!(rx_word[1].valid && rx_word[1].sof && rx_word[1].data[15]))
             @(posedge clk_car_out[1]) #1;
         $display("%0d ns: restart: first flagged idle on car1", $time);
@@ -928,6 +928,155 @@
     endtask
 
     // =======================================================================
+    // Restart hold and TIMEOUT below the floor of MIN_CODE
+    // =======================================================================
+
+    // Core cycles from a lone idle on car0 to the release that follows once car0 goes
+    // inactive. Car0's idle carries the missing number, so only the end of its activity
+    // lets the resequencer skip that number and release the next one, whole on car1.
+    task automatic activity_length(input int min_code, input int timeout, input int stamp, output longint length);
+        int        used_before;
+        int        missing;
+        longint    start;
+        longint    waited;
+        bytes_t    data;
+        frame_item item;
+
+        used_before = timeout_effective();
+        write_setting(REG_MIN_CODE, min_code);
+        write_setting(REG_TIMEOUT, timeout);
+
+        // every carrier silent and inactive
+        generator_keepalive = 0;
+        wait_core((used_before > timeout_effective() ? used_before : timeout_effective()) + 400);
+
+        missing = far_seq;
+        far_seq = seq_add(far_seq, 1);
+        generator_push(0, 1, header_word(missing, 0, 0, KIND_IDLE, 0, 0), 0);
+        data = far_flow_frame(70, 64, stamp);
+        data[12] = 8'h08;
+        data[13] = 8'h00;
+        item = far_frame(data, 1, FAULT_NONE, 0);
+
+        start  = -1;
+        length = -1;
+        waited = 0;
+        while (length < 0 && waited < timeout_effective() + 4000) begin
+            @(posedge clk_core) #1;
+            waited++;
+            if (start < 0 && rx_valid[0] && rx_sof[0])
+                start = core_cycle;
+            if (start >= 0 && m_axis_tvalid)
+                length = core_cycle - start;
+        end
+        if (length < 0)
+            fail($sformatf("restart_floor: no release after the idle on car0 at MIN_CODE %0d, TIMEOUT %0d", min_code,
+                           timeout));
+    endtask
+
+    task automatic test_restart_floor();
+        bytes_t      single;
+        bytes_t      first_flow;
+        frame_item   item;
+        logic [31:0] data;
+        logic [31:0] restarts_before;
+        logic [31:0] dropped_before;
+        int          timeout_low;
+        int          used;
+        longint      length;
+        longint      latency;
+        int          settings [$];
+
+        set_delays(0, 0, 0, 0);
+        wait_car(400);
+        far_traffic(20, 4, 64, 100);
+        generator_flush();
+        wait_core(2000);
+
+        // below the floor of MIN_CODE 16, once the window of the near-end reset has ended
+        timeout_low = 100;
+        void'($value$plusargs("floor_timeout=%d", timeout_low));
+        write_setting(REG_TIMEOUT, timeout_low);
+        used = timeout_effective();
+        $display("restart_floor: MIN_CODE %0d, TIMEOUT %0d, in use %0d", min_code_effective(), timeout_low, used);
+
+        // far-end restart, car1 alone at MIN_CODE and falling twice in the window
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = k == 1 ? min_code_effective() : 0;
+        wait_car(300);
+        snapshot();
+        read_register(REG_RX_RESTARTS, restarts_before);
+        read_register(REG_RX_DROPPED, dropped_before);
+        far_restart();
+        while (!(rx_word[1].valid && rx_word[1].sof && rx_word[1].data[15]))
+            @(posedge clk_car_out[1]) #1;
+        generator_pace[1] = 0;
+        wait_core(2 * used);
+        generator_pace[1] = min_code_effective();
+        wait_car(64);
+        generator_pace[1] = 0;
+        wait_core(2 * used);
+        generator_pace[1] = min_code_effective();
+        $display("%0d ns: restart_floor: car1 up again, window open for %0d more core cycles", $time,
+                 far_restart_until - core_cycle);
+
+        // Two flows on one index across the end of the window. Car1 stays at MIN_CODE, so
+        // flagged heads lie a segment time apart and the hold lives on its renewal.
+        first_flow = far_flow_frame(60, 64, 20000);
+        for (int n = 0; n < 8; n++) begin
+            if (n % 4 < 2)
+                single = far_flow_frame(60, 64 + n, 20000 + n);
+            else
+                single = colliding_frame(first_flow, 64 + n, 20000 + n);
+            item = far_frame(single, 1, FAULT_NONE, 0);
+            while (generator_queue[1].size() > 4)
+                @(posedge clk_car_out[1]) #1;
+        end
+        generator_flush();
+        wait_core(4000);
+        drain(40000);
+        snapshot();
+        read_register(REG_RX_RESTARTS, data);
+        $display("restart_floor: RX_RESTARTS %0d after the falls", data - restarts_before);
+        if (data - restarts_before != 1)
+            fail($sformatf("restart_floor: RX_RESTARTS counts %0d for one far-end restart at TIMEOUT %0d",
+                           data - restarts_before, timeout_low));
+        read_register(REG_RX_DROPPED, data);
+        $display("restart_floor: RX_DROPPED %0d after the falls", data - dropped_before);
+        if (data != dropped_before)
+            fail($sformatf("restart_floor: %0d heads dropped after the window", data - dropped_before));
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        wait_car(300);
+
+        // Activity count at TIMEOUT below and above the floor of each MIN_CODE. The first
+        // setting is above its floor and gives the fixed latency to m_axis, which every
+        // other setting must repeat to the cycle.
+        settings = '{16, 1140, 1, 3000, 1, 5999, 16, 300, 16, 935, 16, 1001, 255, 65, 255, 841, 255, 843, 2, 2000,
+                     5, 1291, 7, 1141, 8, 1095, 32, 855};
+        for (int i = 0; i < settings.size(); i += 2) begin
+            activity_length(settings[i], settings[i + 1], 30000 + i, length);
+            used = timeout_effective();
+            if (i == 0) begin
+                latency = length - used;
+                if (latency < 1 || latency > 200)
+                    fail($sformatf("restart_floor: release %0d cycles after the idle at TIMEOUT %0d", length, used));
+            end
+            $display("restart_floor: MIN_CODE %0d, TIMEOUT %0d: carrier active for %0d cycles, expected %0d",
+                     settings[i], settings[i + 1], length - latency, used);
+            if (length - latency != used)
+                fail($sformatf("restart_floor: MIN_CODE %0d, TIMEOUT %0d used as %0d, expected %0d", settings[i],
+                               settings[i + 1], length - latency, used));
+        end
+        write_setting(REG_MIN_CODE, 16);
+        write_setting(REG_TIMEOUT, 1140);
+        generator_keepalive = 1;
+        wait_core(2000);
+        drain(40000);
+        report_frames("restart_floor");
+    endtask
+
+    // =======================================================================
     // Timeout skip while a segment arrives
     // =======================================================================
 
@@ -945,7 +1094,8 @@
 
         use_generator();
         set_delays(0, 0, 0, 0);
-        timeout_value = 400;
+        // above the floor of MIN_CODE 16, so that each step of the sweep moves the timeout
+        timeout_value = 1000;
         write_setting(REG_TIMEOUT, timeout_value);
         wait_car(400);
         far_traffic(40, 8, 64, 100);
@@ -956,7 +1106,7 @@
         // an offset from that. The sweep crosses the timeout in core-cycle steps.
         trials = 0;
         released = 0;
-        for (offset = 90; offset <= 114; offset++) begin
+        for (offset = 240; offset <= 264; offset++) begin
             write_setting(REG_TIMEOUT, timeout_value + (offset % 4));
             wait_car(100);
 
