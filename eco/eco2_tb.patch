# ===========================================================================
# eco2_tb.patch - restart hold runs for review rows 19, 20, 24
# ===========================================================================

--- a/tb/lag_tb.sv
+++ b/tb/lag_tb.sv
@@ -1238,6 +1238,9 @@
     int           far_next_carrier;
     int           far_bad_sent;
     longint       far_lossy_until;
+    // the far end's MIN_CODE, 0 for the near end's; only the generator's restart
+    // window follows it (its length, and which carriers count as up)
+    int           far_min_code;
 
     localparam int FAULT_NONE         = 0;
     localparam int FAULT_FLIP         = 1;
@@ -1361,11 +1364,22 @@
         return item;
     endfunction
 
+    function automatic int far_min_code_effective();
+        return far_min_code > 0 ? far_min_code : min_code_effective();
+    endfunction
+
+    // TIMEOUT's use at the far end, the same TIMEOUT raised to the floor of its MIN_CODE
+    function automatic int far_timeout_effective();
+        int floor;
+        floor = timeout_floors[far_min_code_effective()];
+        return set_timeout < floor ? floor : set_timeout;
+    endfunction
+
     // the far end's window, 2 x TIMEOUT's use + 8 cycles with a carrier up
     function automatic void far_restart();
         far_table.clear();
         far_seq = 0;
-        far_restart_until = core_cycle + 2 * timeout_effective() + 8;
+        far_restart_until = core_cycle + 2 * far_timeout_effective() + 8;
         far_lossy_until   = core_cycle + 4 * 400;
         for (int i = 0; i < 512; i++)
             far_risk[i] = -2;
@@ -1373,7 +1387,7 @@
 
     function automatic bit far_carrier_up();
         for (int k = 0; k < 4; k++)
-            if (line_from_generator[k] && generator_pace[k] >= min_code_effective())
+            if (line_from_generator[k] && generator_pace[k] >= far_min_code_effective())
                 return 1;
         return 0;
     endfunction
@@ -1899,6 +1913,7 @@
         far_next_carrier = 0;
         far_bad_sent = 0;
         far_lossy_until = 0;
+        far_min_code = 0;
         generator_keepalive = 0;
         frames_delivered = 0;
         frames_cut = 0;
@@ -2076,7 +2091,9 @@
         bench_init();
         $display("test %s, clk_core period %0.3f ns", test_name, period_ns);
         check_vectors_run();
-        if (test_name == "restart" || test_name == "restart_floor" || test_name == "timeout" || test_name == "faults")
+        if (test_name == "restart" || test_name == "restart_floor" || test_name == "timeout" || test_name == "faults"
+            || test_name == "restart_far_code" || test_name == "restart_code_drop" || test_name == "restart_stall"
+            || test_name == "restart_again" || test_name == "restart_old")
             use_generator();
         if (test_name == "registers")
             check_shift_clocks();
@@ -2091,6 +2108,11 @@
             "codes":    test_codes();
             "restart":  test_restart();
             "restart_floor": test_restart_floor();
+            "restart_far_code": test_restart_far_code();
+            "restart_code_drop": test_restart_code_drop();
+            "restart_stall": test_restart_stall();
+            "restart_again": test_restart_again();
+            "restart_old": test_restart_old();
             "timeout":  test_timeout();
             "faults":   test_faults();
             "gaps":     test_gaps();
--- a/tb/lag_tb_tests.svh
+++ b/tb/lag_tb_tests.svh
@@ -1077,6 +1077,404 @@
     endtask
 
     // =======================================================================
+    // Restart hold across long gaps between flagged heads (design review rows
+    // 19, 20 and 24): one far-end restart must be detected once
+    // =======================================================================
+
+    // A far-end frame on carrier k whose segments are cut one at a time, each when the
+    // carrier's line holds at most one word, as late binding cuts them at the far end.
+    // RESTART is set when a segment is queued, so each segment carries the window as it
+    // stood at its own cut; far_frame queues all of a frame's segments at once.
+    task automatic far_frame_paced(input bytes_t data, input int k, output frame_item item);
+        bytes_t carried;
+        bytes_t piece;
+        int     kind;
+        int     ident;
+        int     offset;
+        int     size;
+        int     index;
+        int     generation;
+        longint first_cut;
+
+        item      = new_frame(data);
+        kind      = far_table.encode(data, carried, ident);
+        offset    = 0;
+        first_cut = core_cycle;
+        while (offset < carried.size()) begin
+            while (generator_queue[k].size() > 1)
+                @(posedge clk_car_out[k]) #1;
+            if (offset == 0)
+                first_cut = core_cycle;
+            size  = segment_size(generator_pace[k]);
+            piece = frame_slice(carried, offset, size);
+            if (trace)
+                $display("%0d ns: far segment %0d on car%0d cut, restart %0d", $time, far_seq, k, far_restart_now());
+            void'(far_segment(k, far_seq, offset == 0, offset + size >= carried.size(), kind, piece, FAULT_NONE));
+            far_seq = seq_add(far_seq, 1);
+            offset += size;
+        end
+        if (kind != KIND_PLAIN) begin
+            index      = ident & 16'h1FF;
+            generation = (ident >> 9) & 7;
+            if (kind == KIND_INSTALL)
+                far_risk[index] = first_cut >= far_lossy_until ? -1 : generation;
+            else if (far_risk[index] == -2 || far_risk[index] == generation)
+                item.may_drop = 1;
+        end
+        item.may_drop |= first_cut < far_lossy_until;
+        item.kind  = kind;
+        item.ident = ident;
+        scoreboard_push(item);
+    endtask
+
+    // a plain frame of the given length, carried unchanged
+    function automatic bytes_t far_plain_frame(input int flow, input int length, input int stamp);
+        bytes_t data;
+        data = far_flow_frame(flow, length, stamp);
+        data[12] = 8'h08;
+        data[13] = 8'h00;
+        return data;
+    endfunction
+
+    // traffic at code 255, then the far end's carriers at the given codes (0 down), and
+    // the lines quiet until the carriers that went down are inactive
+    task automatic restart_hold_setup(input int c0, input int c1, input int c2, input int c3);
+        set_delays(0, 0, 0, 0);
+        wait_car(400);
+        far_traffic(20, 4, 64, 100);
+        generator_flush();
+        generator_pace[0] = c0;
+        generator_pace[1] = c1;
+        generator_pace[2] = c2;
+        generator_pace[3] = c3;
+        wait_core(2 * timeout_effective() + 1000);
+        drain(40000);
+    endtask
+
+    // the near end must count the one far-end restart once
+    task automatic restart_count_check(input string name, input logic [31:0] restarts_before,
+                                       input logic [31:0] dropped_before);
+        logic [31:0] data;
+        snapshot();
+        read_register(REG_RX_DROPPED, data);
+        $display("%s: RX_DROPPED %0d after the restart", name, data - dropped_before);
+        read_register(REG_RX_CTX_MISS, data);
+        $display("%s: RX_CTX_MISS %0d", name, data);
+        read_register(REG_RX_RESTARTS, data);
+        $display("%s: RX_RESTARTS %0d for one far-end restart", name, data - restarts_before);
+        if (data - restarts_before != 1)
+            fail($sformatf("%s: the near end detected %0d restarts (RX_RESTARTS) where the far end sent one",
+                           name, data - restarts_before));
+    endtask
+
+    // Row 19. Near end at the defaults (U = 1,140), far end at MIN_CODE 2 (its U = 2,824,
+    // window 5,656 core cycles) with one carrier at code 2: its segments of 16 bytes end
+    // every 2,552 core cycles, above 2 x U = 2,280 at the near end. The bench's far end is
+    // the generator; its MIN_CODE sets only its window's length and which carriers count
+    // as up, and car1 keeps the code-2 segment size of the generator's pace.
+    task automatic test_restart_far_code();
+        frame_item   item;
+        logic [31:0] restarts_before;
+        logic [31:0] dropped_before;
+
+        restart_hold_setup(0, 2, 0, 0);
+        far_min_code = 2;
+        $display("restart_far_code: near end MIN_CODE %0d, TIMEOUT %0d, in use %0d; far end MIN_CODE %0d, in use %0d",
+                 min_code_effective(), set_timeout, timeout_effective(), far_min_code_effective(),
+                 far_timeout_effective());
+        snapshot();
+        read_register(REG_RX_RESTARTS, restarts_before);
+        read_register(REG_RX_DROPPED, dropped_before);
+
+        // restart between two segments, then an install and a compressed frame of one flow,
+        // cut one segment at a time on car1 at code 2
+        while (generator_queue[1].size() > 0)
+            @(posedge clk_car_out[1]) #1;
+        far_restart();
+        $display("%0d ns: restart_far_code: far-end restart, window of %0d core cycles", $time,
+                 far_restart_until - core_cycle);
+        far_frame_paced(far_flow_frame(80, 64, 40000), 1, item);
+        far_frame_paced(far_flow_frame(80, 64, 40001), 1, item);
+        generator_flush();
+        wait_core(2 * timeout_effective() + 2000);
+        drain(40000);
+        restart_count_check("restart_far_code", restarts_before, dropped_before);
+        far_min_code = 0;
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_far_code");
+    endtask
+
+    // Row 20. Both ends at the defaults, car0 and car1 at code 255. The window's last
+    // flagged segments are cut together just before it ends, 128 bytes on each; car1's
+    // code falls to 8 after its header, so its segment takes about 4,080 core cycles
+    // (32 words at 8 in 255). The next segment of car0 is cut after the window and
+    // carries no RESTART.
+    task automatic test_restart_code_drop();
+        frame_item   item;
+        logic [31:0] restarts_before;
+        logic [31:0] dropped_before;
+        int          stretched;
+
+        restart_hold_setup(255, 255, 0, 0);
+        $display("restart_code_drop: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
+                 set_timeout, timeout_effective());
+        snapshot();
+        read_register(REG_RX_RESTARTS, restarts_before);
+        read_register(REG_RX_DROPPED, dropped_before);
+
+        far_restart();
+        // flows installed on car0 in the window, past the losses that a restart allows
+        wait_core(1700);
+        for (int n = 0; n < 4; n++)
+            item = far_frame(far_flow_frame(90 + n, 64, 41000 + n), 0, FAULT_NONE, 0);
+        while (generator_queue[0].size() > 0 || generator_queue[1].size() > 0 || far_restart_until - core_cycle > 24)
+            @(posedge clk_car_out[1]) #1;
+        item = far_frame(far_plain_frame(98, 128, 41100), 0, FAULT_NONE, 0);
+        stretched = far_seq;
+        item = far_frame(far_plain_frame(99, 128, 41101), 1, FAULT_NONE, 0);
+        while (generator_queue[1].size() > 32)
+            @(posedge clk_car_out[1]) #1;
+        generator_pace[1] = 8;
+        $display("%0d ns: restart_code_drop: car1 falls from 255 to 8 after the header of segment %0d, window open for %0d more core cycles",
+                 $time, stretched, far_restart_until - core_cycle);
+        while (far_restart_now())
+            @(posedge clk_car_out[0]) #1;
+        item = far_frame(far_flow_frame(90, 64, 41200), 0, FAULT_NONE, 0);
+        while (generator_queue[1].size() > 0)
+            @(posedge clk_car_out[1]) #1;
+        $display("%0d ns: restart_code_drop: segment %0d sent whole at code 8", $time, stretched);
+
+        // car1 back at 255, in warm-up for TIMEOUT's use, then traffic on both
+        generator_pace[1] = 255;
+        wait_core(timeout_effective());
+        far_traffic(24, 4, 64, 41300);
+        generator_flush();
+        wait_core(4000);
+        drain(40000);
+        restart_count_check("restart_code_drop", restarts_before, dropped_before);
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_code_drop");
+    endtask
+
+    // Row 24. Both ends at the defaults, car1 alone up at code 255. Past the hold's first
+    // TIMEOUT a frame of four segments of 128 bytes is cut, all inside the window, and
+    // m_axis is held not ready from its first beat for 2 x U + 400 core cycles.
+    task automatic test_restart_stall();
+        frame_item   item;
+        logic [31:0] restarts_before;
+        logic [31:0] dropped_before;
+        int          stall;
+
+        restart_hold_setup(0, 255, 0, 0);
+        stall = 2 * timeout_effective() + 400;
+        $display("restart_stall: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, m_axis stall %0d core cycles",
+                 min_code_effective(), set_timeout, timeout_effective(), stall);
+        snapshot();
+        read_register(REG_RX_RESTARTS, restarts_before);
+        read_register(REG_RX_DROPPED, dropped_before);
+
+        far_restart();
+        wait_core(timeout_effective() + 560);
+        item = far_frame(far_plain_frame(95, 512, 42000), 1, FAULT_NONE, 0);
+        while (!m_axis_tvalid)
+            @(posedge clk_core) #1;
+        sink_ready_percent = 0;
+        $display("%0d ns: restart_stall: m_axis held not ready, window open for %0d more core cycles", $time,
+                 far_restart_until - core_cycle);
+        wait_core(stall);
+        sink_ready_percent = 100;
+        $display("%0d ns: restart_stall: m_axis ready again", $time);
+        generator_flush();
+        wait_core(2 * timeout_effective());
+        far_traffic(24, 4, 64, 42100);
+        generator_flush();
+        wait_core(4000);
+        drain(40000);
+        restart_count_check("restart_stall", restarts_before, dropped_before);
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_stall");
+    endtask
+
+    // =======================================================================
+    // Three far-end restarts in turn, each detected
+    // =======================================================================
+
+    // far-end frames of 64 bytes dealt over the carriers until the given core cycle
+    task automatic far_traffic_until(input longint stop_cycle, input int flows, input int stamp);
+        frame_item item;
+        int        n;
+
+        n = 0;
+        while (core_cycle < stop_cycle) begin
+            item = far_frame(far_flow_frame(n % flows, 64, stamp + n), -1, FAULT_NONE, 0);
+            n++;
+            while (generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
+                   + generator_queue[3].size() > 64)
+                @(posedge clk_car_out[0]) #1;
+        end
+    endtask
+
+    task automatic restart_again_count(input int restart, input logic [31:0] restarts_before);
+        logic [31:0] data;
+        snapshot();
+        read_register(REG_RX_RESTARTS, data);
+        $display("%0d ns: restart_again: RX_RESTARTS %0d after far-end restart %0d", $time, data - restarts_before,
+                 restart);
+    endtask
+
+    // Both ends at the defaults, car0 and car1 at code 255. Plain segments keep arriving
+    // from the first restart until well after its hold ends, and the second restart
+    // follows them within a few hundred core cycles. Its frames go on car1 alone, so the
+    // last release of its window is a flagged segment on car1. Car1 then falls to 0 and
+    // fetches no further head, while car0 stays active with idle segments. The third
+    // restart comes 3 x U + 600 core cycles after the second window ends.
+    task automatic test_restart_again();
+        frame_item   item;
+        logic [31:0] restarts_before;
+        logic [31:0] data;
+
+        restart_hold_setup(255, 255, 0, 0);
+        $display("restart_again: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
+                 set_timeout, timeout_effective());
+        snapshot();
+        read_register(REG_RX_RESTARTS, restarts_before);
+
+        // first restart, plain traffic on to 5 x U after it
+        far_restart();
+        $display("%0d ns: restart_again: far-end restart 1", $time);
+        far_traffic_until(core_cycle + 5 * timeout_effective(), 4, 43000);
+        generator_flush();
+        $display("%0d ns: restart_again: traffic stops", $time);
+        wait_core(300);
+        restart_again_count(1, restarts_before);
+
+        // second restart, its frames on car1
+        far_restart();
+        $display("%0d ns: restart_again: far-end restart 2", $time);
+        wait_core(1700);
+        for (int n = 0; n < 4; n++)
+            item = far_frame(far_flow_frame(90 + n, 64, 44000 + n), 1, FAULT_NONE, 0);
+        while (generator_queue[1].size() > 0)
+            @(posedge clk_car_out[1]) #1;
+        generator_pace[1] = 0;
+        $display("%0d ns: restart_again: car1 falls to 0 after its last segment, window open for %0d more core cycles",
+                 $time, far_restart_until - core_cycle);
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        wait_core(3 * timeout_effective() + 600);
+        restart_again_count(2, restarts_before);
+
+        // third restart, its frames on car0
+        far_restart();
+        $display("%0d ns: restart_again: far-end restart 3", $time);
+        wait_core(1700);
+        for (int n = 0; n < 4; n++)
+            item = far_frame(far_flow_frame(90 + n, 64, 45000 + n), 0, FAULT_NONE, 0);
+        generator_flush();
+        wait_core(2 * timeout_effective() + 1000);
+        drain(40000);
+        restart_again_count(3, restarts_before);
+
+        snapshot();
+        read_register(REG_RX_RESTARTS, data);
+        if (data - restarts_before != 3)
+            fail($sformatf("restart_again: the near end detected %0d restarts (RX_RESTARTS) where the far end sent three",
+                           data - restarts_before));
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_again");
+    endtask
+
+    // =======================================================================
+    // Old segments of a slow carrier in the hold's first part
+    // =======================================================================
+
+    // Both ends at the defaults, car0 480 core cycles behind car1. A first restart sends
+    // four frames, so the numbering is small again. Once its hold has ended, four
+    // unflagged frames (numbers 4 to 7) go on car0 and the far end restarts at once, with
+    // its new frames on car1. The old segments arrive in the second hold's first part and
+    // must be dropped there. Because they look later than E, a first part that ends early
+    // lets car0's old segments be released in place of the new ones of the same numbers.
+    task automatic test_restart_old();
+        frame_item   item;
+        frame_item   fresh[$];
+        logic [31:0] restarts_before;
+        logic [31:0] dropped_before;
+        logic [31:0] data;
+        int          lost;
+
+        restart_hold_setup(255, 255, 0, 0);
+        set_delays(120, 0, 0, 0);
+        wait_car(400);
+        $display("restart_old: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car0 delayed 120 clk_car cycles",
+                 min_code_effective(), set_timeout, timeout_effective());
+        snapshot();
+        read_register(REG_RX_RESTARTS, restarts_before);
+
+        // first restart, a short burst on car1
+        far_restart();
+        $display("%0d ns: restart_old: far-end restart 1", $time);
+        for (int n = 0; n < 4; n++)
+            item = far_frame(far_plain_frame(100 + n, 64, 46000 + n), 1, FAULT_NONE, 0);
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        wait_core(2 * timeout_effective() + 1000);
+        snapshot();
+        read_register(REG_RX_DROPPED, dropped_before);
+
+        // unflagged frames on car0, then the second restart
+        for (int n = 0; n < 4; n++) begin
+            item = far_frame(far_plain_frame(104 + n, 64, 46100 + n), 0, FAULT_NONE, 0);
+            item.may_drop = 1;
+        end
+        far_restart();
+        $display("%0d ns: restart_old: far-end restart 2, old numbers 4 to 7 on car0", $time);
+        for (int n = 0; n < 2; n++) begin
+            item = far_frame(far_plain_frame(108 + n, 64, 46200 + n), 1, FAULT_NONE, 0);
+            fresh.push_back(item);
+        end
+
+        // the rest of the new numbering once the old heads are at car0
+        wait_core(700);
+        for (int n = 2; n < 10; n++) begin
+            item = far_frame(far_plain_frame(108 + n, 64, 46200 + n), 1, FAULT_NONE, 0);
+            fresh.push_back(item);
+        end
+        while (core_cycle < far_lossy_until + 100)
+            @(posedge clk_core) #1;
+        for (int n = 10; n < 18; n++) begin
+            item = far_frame(far_plain_frame(108 + n % 4, 64, 46200 + n), -1, FAULT_NONE, 0);
+            fresh.push_back(item);
+        end
+        generator_flush();
+        wait_core(2 * timeout_effective() + 1000);
+        drain(40000);
+
+        // every new frame out
+        lost = 0;
+        foreach (fresh[i])
+            if (!fresh[i].delivered) begin
+                lost++;
+                fail($sformatf("restart_old: frame %0d of the second restart (number %0d) not delivered",
+                               fresh[i].uid, i));
+            end
+        snapshot();
+        read_register(REG_RX_DROPPED, data);
+        $display("restart_old: RX_DROPPED %0d in the second hold, %0d new frames lost", data - dropped_before, lost);
+        read_register(REG_RX_RESTARTS, data);
+        $display("restart_old: RX_RESTARTS %0d for two far-end restarts", data - restarts_before);
+        if (data - restarts_before != 2)
+            fail($sformatf("restart_old: the near end detected %0d restarts (RX_RESTARTS) where the far end sent two",
+                           data - restarts_before));
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_old");
+    endtask
+
+    // =======================================================================
     // Timeout skip while a segment arrives
     // =======================================================================
 
