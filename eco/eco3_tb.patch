--- a/tb/lag_tb.sv
+++ b/tb/lag_tb.sv
@@ -2093,7 +2093,11 @@
         check_vectors_run();
         if (test_name == "restart" || test_name == "restart_floor" || test_name == "timeout" || test_name == "faults"
             || test_name == "restart_far_code" || test_name == "restart_code_drop" || test_name == "restart_stall"
-            || test_name == "restart_again" || test_name == "restart_old")
+            || test_name == "restart_again" || test_name == "restart_old" || test_name == "restart_second"
+            || test_name == "restart_cfg_reset" || test_name == "restart_late" || test_name == "skip_in_drop"
+            || test_name == "restart_queued" || test_name == "restart_abandon")
+            use_generator();
+        if (test_name == "deframer_length")
             use_generator();
         if (test_name == "registers")
             check_shift_clocks();
@@ -2113,9 +2117,16 @@
             "restart_stall": test_restart_stall();
             "restart_again": test_restart_again();
             "restart_old": test_restart_old();
+            "restart_second": test_restart_second();
+            "restart_cfg_reset": test_restart_cfg_reset();
+            "restart_late": test_restart_late();
+            "skip_in_drop": test_skip_in_drop();
+            "restart_queued": test_restart_queued();
+            "restart_abandon": test_restart_abandon();
             "timeout":  test_timeout();
             "faults":   test_faults();
             "gaps":     test_gaps();
+            "deframer_length": test_deframer_length();
             default:    fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
--- a/tb/lag_tb_tests.svh
+++ b/tb/lag_tb_tests.svh
@@ -1475,6 +1475,559 @@
     endtask
 
     // =======================================================================
+    // Receive counters around a restart
+    // =======================================================================
+
+    typedef struct {
+        logic [31:0] skipped;
+        logic [31:0] dropped;
+        logic [31:0] bad;
+        logic [31:0] context_miss;
+        logic [31:0] restarts;
+    } rx_counts_t;
+
+    task automatic read_rx_counts(output rx_counts_t counts);
+        snapshot();
+        read_register(REG_RX_SKIPPED, counts.skipped);
+        read_register(REG_RX_DROPPED, counts.dropped);
+        read_register(REG_RX_BAD, counts.bad);
+        read_register(REG_RX_CTX_MISS, counts.context_miss);
+        read_register(REG_RX_RESTARTS, counts.restarts);
+    endtask
+
+    // a counter's rise against the count that the far end's traffic gives
+    function automatic void rise_expect(input string name, input string counter, input logic [31:0] value_before,
+                                        input logic [31:0] value_after, input int wanted);
+        $display("%s: %s rose by %0d, expected %0d", name, counter, value_after - value_before, wanted);
+        if (value_after - value_before != wanted)
+            fail($sformatf("%s: %s rose by %0d, expected %0d", name, counter, value_after - value_before, wanted));
+    endfunction
+
+    task automatic wait_frames_out(input int count, input longint limit);
+        longint start;
+        start = core_cycle;
+        while (frames_out < count && core_cycle - start < limit)
+            @(posedge clk_core) #1;
+        if (frames_out < count)
+            fail($sformatf("%0d of %0d frames out on m_axis after %0d core cycles", frames_out, count, limit));
+    endtask
+
+    // =======================================================================
+    // Second far-end restart inside an m_axis stall (design review row 36)
+    // =======================================================================
+
+    // Both ends at the defaults, car1 alone up at 255. The first restart installs flows 110 to
+    // 114 with GEN 1 and cuts a frame of 512 bytes in its window, and m_axis is held from that
+    // frame's first beat. A plain frame is cut after the window, and 400 cycles later the far
+    // end restarts again and installs five flows on the same indexes, again with GEN 1. The
+    // fifth install is lost on the air. The stall ends 2,000 cycles into the second window,
+    // and the compressed frames of the second flows follow for about 3 x U.
+    task automatic test_restart_second();
+        frame_item  item;
+        bytes_t     first_flows [5];
+        bytes_t     second_flows [5];
+        rx_counts_t counts_before;
+        rx_counts_t counts_after;
+        int         out_before;
+        int         missed;
+        longint     stall_start;
+        longint     second_restart;
+
+        restart_hold_setup(0, 255, 0, 0);
+        $display("restart_second: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
+                 set_timeout, timeout_effective());
+        read_rx_counts(counts_before);
+
+        // first restart
+        far_restart();
+        wait_core(1700);
+        out_before = frames_out;
+        for (int n = 0; n < 5; n++) begin
+            first_flows[n] = far_flow_frame(110 + n, 64, 47000 + n);
+            item = far_frame(first_flows[n], 1, FAULT_NONE, 0);
+            $display("restart_second: flow %0d on index %0d", 110 + n, frame_index(first_flows[n]));
+        end
+        item = far_frame(far_plain_frame(115, 512, 47010), 1, FAULT_NONE, 0);
+        wait_frames_out(out_before + 5, 8000);
+        while (!m_axis_tvalid)
+            @(posedge clk_core) #1;
+        sink_ready_percent = 0;
+        stall_start = core_cycle;
+        $display("%0d ns: restart_second: m_axis held not ready, window open for %0d more core cycles", $time,
+                 far_restart_until - core_cycle);
+
+        // unflagged frame after the window, then the second restart
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        wait_core(200);
+        item = far_frame(far_plain_frame(116, 64, 47020), 1, FAULT_NONE, 0);
+        wait_core(400);
+        far_restart();
+        second_restart = core_cycle;
+        $display("%0d ns: restart_second: far-end restart 2, %0d cycles into the stall", $time,
+                 second_restart - stall_start);
+        wait_core(1700);
+        missed = 0;
+        for (int n = 0; n < 5; n++) begin
+            second_flows[n] = colliding_frame(first_flows[n], 64, 47100 + n);
+            item = far_frame(second_flows[n], 1, n == 4 ? FAULT_FLIP : FAULT_NONE, 0);
+        end
+        while (core_cycle < second_restart + 2000)
+            @(posedge clk_core) #1;
+        sink_ready_percent = 100;
+        $display("%0d ns: restart_second: m_axis ready again after %0d core cycles", $time, core_cycle - stall_start);
+
+        // compressed frames of the second flows; those of the lost install must miss
+        for (int round = 0; round < 8; round++) begin
+            for (int n = 0; n < 5; n++) begin
+                item = far_frame(colliding_frame(first_flows[n], 64 + round, 47200 + 10 * round + n), 1, FAULT_NONE, 0);
+                if (item.kind != KIND_COMPRESSED)
+                    fail($sformatf("restart_second: frame %0d of the second flows not compressed", item.uid));
+                if (n == 4)
+                    missed++;
+            end
+            wait_core(500);
+        end
+        generator_flush();
+        wait_core(2 * timeout_effective() + 1000);
+        drain(40000);
+
+        read_rx_counts(counts_after);
+        rise_expect("restart_second", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 2);
+        rise_expect("restart_second", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, missed);
+        rise_expect("restart_second", "RX_BAD", counts_before.bad, counts_after.bad, 1);
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_second");
+    endtask
+
+    // =======================================================================
+    // Register reset in a restart hold (design review row 38)
+    // =======================================================================
+
+    // Both ends at TIMEOUT 4,000 (window 8,008 core cycles), car0 and car1 at 255. Flows 120 to
+    // 123 install in the window. With 3,000 cycles of the window left, in the hold's second
+    // part, both carriers fade, and the register domain is reset 100 cycles later. The carriers
+    // come back 3,000 cycles into the fade, inside the frozen window. TIMEOUT is written again
+    // once STATUS shows that the hold has ended.
+    task automatic test_restart_cfg_reset();
+        frame_item   item;
+        rx_counts_t  counts_before;
+        rx_counts_t  counts_after;
+        logic [31:0] status;
+        longint      fade;
+        longint      waited;
+
+        write_setting(REG_TIMEOUT, 4000);
+        restart_hold_setup(255, 255, 0, 0);
+        $display("restart_cfg_reset: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
+                 set_timeout, timeout_effective());
+        read_rx_counts(counts_before);
+
+        far_restart();
+        wait_core(1700);
+        for (int n = 0; n < 4; n++)
+            item = far_frame(far_flow_frame(120 + n, 64, 48000 + n), -1, FAULT_NONE, 0);
+        generator_flush();
+        while (far_restart_until - core_cycle > 3000)
+            @(posedge clk_core) #1;
+
+        // fade of every carrier, register reset in it
+        generator_pace[0] = 0;
+        generator_pace[1] = 0;
+        fade = core_cycle;
+        $display("%0d ns: restart_cfg_reset: both carriers fade, window open for %0d more core cycles", $time,
+                 far_restart_until - core_cycle);
+        wait_core(100);
+        pulse_rst_cfg_n(0);
+        $display("%0d ns: restart_cfg_reset: register reset, TIMEOUT %0d, in use %0d", $time, set_timeout,
+                 timeout_effective());
+        while (core_cycle < fade + 3000)
+            @(posedge clk_core) #1;
+        generator_pace[0] = 255;
+        generator_pace[1] = 255;
+        $display("%0d ns: restart_cfg_reset: carriers back, window open for %0d more core cycles", $time,
+                 far_restart_until - core_cycle);
+
+        // the flows stay known after the window
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        for (int round = 0; round < 6; round++) begin
+            for (int n = 0; n < 4; n++)
+                item = far_frame(far_flow_frame(120 + n, 64, 48100 + 10 * round + n), -1, FAULT_NONE, 0);
+            wait_core(1000);
+        end
+        generator_flush();
+
+        // TIMEOUT written again once the hold has ended
+        waited = 0;
+        read_register(REG_STATUS, status);
+        while (status[5] && waited < 40000) begin
+            wait_core(500);
+            waited += 500;
+            read_register(REG_STATUS, status);
+        end
+        if (status[5])
+            fail("restart_cfg_reset: the restart hold never ended");
+        write_setting(REG_TIMEOUT, 4000);
+        $display("%0d ns: restart_cfg_reset: TIMEOUT 4000 written again, %0d core cycles after the fade", $time,
+                 core_cycle - fade);
+        far_traffic(24, 4, 64, 48200);
+        generator_flush();
+        wait_core(4000);
+        drain(40000);
+
+        read_rx_counts(counts_after);
+        rise_expect("restart_cfg_reset", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 1);
+        rise_expect("restart_cfg_reset", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
+        rise_expect("restart_cfg_reset", "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
+        report_frames("restart_cfg_reset");
+    endtask
+
+    // =======================================================================
+    // Restart seen late behind an old segment (design review row 42)
+    // =======================================================================
+
+    // Both ends at the defaults, car0 and car1 at 255, car0 120 clk_car cycles late. Old number
+    // N is lost on car0, whose code then falls to 0, and N+1 starts on car1 and is cut short by
+    // the far end's restart: its first flagged idle follows 64 clk_car cycles after N+1's
+    // header. N+1 then holds car1's head until the timer skips N. Flows 130 to 133 install in
+    // the window, and the install of flow 134 is the first segment cut after it.
+    task automatic test_restart_late();
+        frame_item  item;
+        frame_item  fresh[$];
+        rx_counts_t counts_before;
+        rx_counts_t counts_after;
+        int         lost;
+
+        restart_hold_setup(255, 255, 0, 0);
+        set_delays(120, 0, 0, 0);
+        wait_car(400);
+        far_traffic(8, 4, 64, 49000);
+        generator_flush();
+        wait_core(2000);
+        $display("restart_late: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car0 delayed 120 clk_car cycles",
+                 min_code_effective(), set_timeout, timeout_effective());
+        read_rx_counts(counts_before);
+
+        // lost old number on car0, the next one cut short on car1
+        item = far_frame(far_plain_frame(135, 64, 49100), 0, FAULT_FLIP, 0);
+        item = far_frame(far_plain_frame(136, 128, 49101), 1, FAULT_CUT_BY_SOF, 0);
+        while (generator_queue[0].size() > 0 || generator_queue[1].size() > 0)
+            @(posedge clk_car_out[0]) #1;
+        generator_pace[0] = 0;
+        far_restart();
+        $display("%0d ns: restart_late: far-end restart, car1 alone up", $time);
+
+        wait_core(1700);
+        for (int n = 0; n < 4; n++) begin
+            item = far_frame(far_flow_frame(130 + n, 64, 49200 + n), 1, FAULT_NONE, 0);
+            fresh.push_back(item);
+        end
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        item = far_frame(far_flow_frame(134, 64, 49210), 1, FAULT_NONE, 0);
+        fresh.push_back(item);
+        $display("%0d ns: restart_late: window closed, install of flow 134 cut", $time);
+        for (int round = 0; round < 3; round++)
+            for (int n = 0; n < 5; n++) begin
+                item = far_frame(far_flow_frame(130 + n, 64, 49300 + 10 * round + n), 1, FAULT_NONE, 0);
+                fresh.push_back(item);
+            end
+        generator_flush();
+        wait_core(2 * timeout_effective() + 1000);
+        drain(40000);
+
+        lost = 0;
+        foreach (fresh[i])
+            if (!fresh[i].delivered) begin
+                lost++;
+                fail($sformatf("restart_late: frame %0d of the new numbering (kind %0d) not delivered", fresh[i].uid,
+                               fresh[i].kind));
+            end
+        read_rx_counts(counts_after);
+        $display("restart_late: %0d of %0d frames of the new numbering lost", lost, fresh.size());
+        rise_expect("restart_late", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 1);
+        rise_expect("restart_late", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
+        rise_expect("restart_late", "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
+        generator_pace[0] = 255;
+        set_delays(0, 0, 0, 0);
+        report_frames("restart_late");
+    endtask
+
+    // =======================================================================
+    // Skip in the cycle of a drop (design review row 43)
+    // =======================================================================
+
+    // Both ends at the defaults, car0 and car1 at 255, no restart. M, a plain segment of 128
+    // bytes, is cut for car1, whose code falls to 64 before its header, and N-1 for car0. Car0's
+    // next keep-alive is an idle that carries N, and N is cut for car0 after it. Car1's code
+    // then falls to 8, which stretches M to about 2,400 core cycles, and car0 falls to 0 once N
+    // is out, so car0 is inactive well before M ends. Car1 comes back to 255 after M, and its
+    // first header is an idle that carries N+1.
+    task automatic test_skip_in_drop();
+        frame_item  item;
+        frame_item  queued_item;
+        rx_counts_t counts_before;
+        rx_counts_t counts_after;
+        longint     last_header;
+        int         number;
+
+        restart_hold_setup(255, 255, 0, 0);
+        $display("skip_in_drop: MIN_CODE %0d, TIMEOUT %0d, in use %0d", min_code_effective(), set_timeout,
+                 timeout_effective());
+        read_rx_counts(counts_before);
+
+        item = far_frame(far_plain_frame(150, 128, 50000), 1, FAULT_NONE, 0);
+        generator_pace[1] = 64;
+        item = far_frame(far_plain_frame(151, 64, 50001), 0, FAULT_NONE, 0);
+        while (generator_queue[0].size() > 0)
+            @(posedge clk_car_out[0]) #1;
+        last_header = generator_last_header[0];
+        while (generator_last_header[0] == last_header)
+            @(posedge clk_car_out[0]) #1;
+        number = far_seq;
+        queued_item = far_frame(far_plain_frame(152, 64, 50002), 0, FAULT_NONE, 0);
+        generator_pace[1] = 8;
+        $display("%0d ns: skip_in_drop: idle carrying %0d sent on car0, and segment %0d behind it", $time, number,
+                 number);
+        while (generator_queue[0].size() > 0)
+            @(posedge clk_car_out[0]) #1;
+        generator_pace[0] = 0;
+        while (generator_queue[1].size() > 0)
+            @(posedge clk_car_out[1]) #1;
+        generator_pace[1] = 255;
+        $display("%0d ns: skip_in_drop: car1's stretched segment sent", $time);
+
+        wait_core(2000);
+        generator_pace[0] = 255;
+        wait_core(timeout_effective());
+        far_traffic(16, 4, 64, 50100);
+        generator_flush();
+        wait_core(4000);
+        drain(40000);
+
+        if (!queued_item.delivered)
+            fail($sformatf("skip_in_drop: segment %0d, queued on car0 behind the idle that carried it, was lost",
+                           number));
+        read_rx_counts(counts_after);
+        rise_expect("skip_in_drop", "RX_SKIPPED", counts_before.skipped, counts_after.skipped, 0);
+        rise_expect("skip_in_drop", "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
+        report_frames("skip_in_drop");
+    endtask
+
+    // =======================================================================
+    // Flagged segment queued behind a stalled release
+    // =======================================================================
+
+    // Both ends at the defaults, car0 and car1 at 255. A first restart sends four frames on car1,
+    // so the numbering is small again, and its hold runs out. Old number 4 is then cut for car0,
+    // a plain segment of 128 bytes, and car0's code falls to 20 after its header, so that the
+    // segment ends about 1,650 core cycles later, and comes back to 255 after it. The far end
+    // restarts at once. Flows 160 to 163 install on car1 after 1,700 cycles and take numbers 0
+    // to 3, and behind the old segment car0 queues a flagged idle and a flagged plain frame,
+    // which takes number 4 again. The near end releases the old segment as number 4 after the
+    // hold's first part, and m_axis is held from its first beat for 3 x U + 400 core cycles.
+    // With +queued=idle car0 queues only flagged idles, and the next number goes on car1 after
+    // the stall.
+    task automatic test_restart_queued();
+        frame_item  item;
+        frame_item  old_item;
+        frame_item  fresh[$];
+        rx_counts_t counts_before;
+        rx_counts_t counts_after;
+        string      queued;
+        int         out_before;
+        int         old_number;
+        int         stall;
+        int         lost;
+
+        if (!$value$plusargs("queued=%s", queued))
+            queued = "frame";
+        restart_hold_setup(255, 255, 0, 0);
+        stall = 3 * timeout_effective() + 400;
+        $display("restart_queued: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, m_axis stall %0d core cycles, %s queued",
+                 min_code_effective(), set_timeout, timeout_effective(), stall, queued);
+        read_rx_counts(counts_before);
+
+        // first restart, a short burst on car1
+        far_restart();
+        for (int n = 0; n < 4; n++)
+            item = far_frame(far_plain_frame(165 + n, 64, 51000 + n), 1, FAULT_NONE, 0);
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        wait_core(2 * timeout_effective() + 1000);
+
+        // old number 4 on car0, stretched, then the second restart
+        old_number = far_seq;
+        old_item = new_frame(far_plain_frame(164, 128, 51010));
+        old_item.kind = KIND_PLAIN;
+        void'(far_segment(0, old_number, 1, 1, KIND_PLAIN, old_item.data, FAULT_NONE));
+        far_seq = seq_add(far_seq, 1);
+        while (generator_queue[0].size() > 32)
+            @(posedge clk_car_out[0]) #1;
+        generator_pace[0] = 20;
+        far_restart();
+        $display("%0d ns: restart_queued: far-end restart 2, old number %0d on car0 at code 20", $time, old_number);
+
+        // new numbering on car1, and on car0 behind the old segment
+        wait_core(1700);
+        while (generator_queue[0].size() > 0)
+            @(posedge clk_car_out[0]) #1;
+        generator_pace[0] = 255;
+        out_before = frames_out;
+        for (int n = 0; n < 4; n++) begin
+            item = far_frame(far_flow_frame(160 + n, 64, 51100 + n), 1, FAULT_NONE, 0);
+            fresh.push_back(item);
+        end
+        // The new frame that takes the old segment's number is dropped as behind.
+        old_item.may_drop = 1;
+        scoreboard_push(old_item);
+        if (queued != "idle") begin
+            item = far_frame(far_plain_frame(169, 64, 51200), 0, FAULT_NONE, 0);
+            item.may_drop = 1;
+        end
+
+        wait_frames_out(out_before + 4, 8000);
+        while (!m_axis_tvalid)
+            @(posedge clk_core) #1;
+        sink_ready_percent = 0;
+        $display("%0d ns: restart_queued: m_axis held not ready, window open for %0d more core cycles", $time,
+                 far_restart_until - core_cycle);
+        wait_core(stall);
+        sink_ready_percent = 100;
+        $display("%0d ns: restart_queued: m_axis ready again", $time);
+
+        // compressed frames of the new flows after the window
+        while (far_restart_now())
+            @(posedge clk_core) #1;
+        if (queued == "idle") begin
+            item = far_frame(far_plain_frame(169, 64, 51200), 1, FAULT_NONE, 0);
+            item.may_drop = 1;
+        end
+        for (int round = 0; round < 3; round++)
+            for (int n = 0; n < 4; n++) begin
+                item = far_frame(far_flow_frame(160 + n, 64, 51300 + 10 * round + n), -1, FAULT_NONE, 0);
+                fresh.push_back(item);
+            end
+        generator_flush();
+        wait_core(2 * timeout_effective() + 1000);
+        drain(40000);
+
+        lost = 0;
+        foreach (fresh[i])
+            if (!fresh[i].delivered) begin
+                lost++;
+                fail($sformatf("restart_queued: frame %0d of the second restart (kind %0d) not delivered", fresh[i].uid,
+                               fresh[i].kind));
+            end
+        read_rx_counts(counts_after);
+        $display("restart_queued: old frame delivered %0d, %0d frames of the second restart lost", old_item.delivered,
+                 lost);
+        rise_expect("restart_queued", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 2);
+        rise_expect("restart_queued", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
+        report_frames("restart_queued");
+    endtask
+
+    // =======================================================================
+    // Flagged segment abandoned at code 0 (design review row 35)
+    // =======================================================================
+
+    // Both ends at the defaults. Car1 alone up first, so the far end's window is frozen while
+    // car1 is down, then car0 and car1 up, so the window runs out while car1 is down. Each
+    // far-end restart installs four flows. Then a plain segment of 128 bytes is cut for car1,
+    // whose code falls to 0 after the header and eight words, and the compressed frames of
+    // the flows follow the window. +abandon_timeout sets TIMEOUT at both ends and
+    // +abandon_down car1's time at code 0 (3 x U by default).
+    task automatic test_restart_abandon();
+        frame_item  item;
+        frame_item  abandoned;
+        frame_item  fresh[$];
+        rx_counts_t counts_before;
+        rx_counts_t counts_after;
+        int         timeout;
+        int         down;
+        int         skips;
+        int         lost;
+
+        if ($value$plusargs("abandon_timeout=%d", timeout))
+            write_setting(REG_TIMEOUT, timeout);
+        restart_hold_setup(0, 255, 0, 0);
+        if (!$value$plusargs("abandon_down=%d", down))
+            down = 3 * timeout_effective();
+        $display("restart_abandon: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car1 down for %0d core cycles",
+                 min_code_effective(), set_timeout, timeout_effective(), down);
+
+        for (int phase = 0; phase < 2; phase++) begin
+            read_rx_counts(counts_before);
+            far_restart();
+            $display("%0d ns: restart_abandon: far-end restart, %0s", $time,
+                     phase == 0 ? "car1 alone up" : "car0 and car1 up");
+            wait_core(1700);
+            for (int n = 0; n < 4; n++)
+                item = far_frame(far_flow_frame(170 + 4 * phase + n, 64, 52000 + 1000 * phase + n), -1, FAULT_NONE, 0);
+
+            // abandoned segment
+            while (generator_queue[1].size() > 0)
+                @(posedge clk_car_out[1]) #1;
+            abandoned = far_frame(far_plain_frame(178, 128, 52100 + 1000 * phase), 1, FAULT_NONE, 0);
+            abandoned.may_drop = 1;
+            while (generator_queue[1].size() > 33 - 9)
+                @(posedge clk_car_out[1]) #1;
+            // bench self-check: the code stays up and the segment arrives whole
+            if (inject != "abandon") begin
+                generator_pace[1]  = 0;
+                generator_queue[1] = {};
+            end
+            $display("%0d ns: restart_abandon: car1 falls to 0 in mid-segment, window open for %0d more core cycles",
+                     $time, far_restart_until - core_cycle);
+            wait_core(down);
+            generator_pace[1] = 255;
+            $display("%0d ns: restart_abandon: car1 back, window open for %0d more core cycles", $time,
+                     far_restart_until - core_cycle);
+
+            // The deframer ends the segment 1,280 core cycles after its last word, or at car1's
+            // next header. If car1 turns inactive before that while car0 is up, rule 3a skips
+            // the number on car0's later idle, and the truncated head is then dropped as behind.
+            skips = phase == 1 && timeout_effective() < (down < 1280 ? down : 1280);
+
+            while (far_restart_now())
+                @(posedge clk_core) #1;
+            fresh = {};
+            for (int round = 0; round < 3; round++)
+                for (int n = 0; n < 4; n++) begin
+                    item = far_frame(far_flow_frame(170 + 4 * phase + n, 64, 52200 + 1000 * phase + 10 * round + n),
+                                     -1, FAULT_NONE, 0);
+                    fresh.push_back(item);
+                end
+            generator_flush();
+            wait_core(2 * timeout_effective() + 1000);
+            drain(40000);
+
+            lost = 0;
+            foreach (fresh[i])
+                if (!fresh[i].delivered) begin
+                    lost++;
+                    fail($sformatf("restart_abandon: frame %0d after the window not delivered", fresh[i].uid));
+                end
+            read_rx_counts(counts_after);
+            $display("restart_abandon: phase %0d, %0d frames after the window lost", phase, lost);
+            rise_expect("restart_abandon", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 1);
+            rise_expect("restart_abandon", "RX_BAD", counts_before.bad, counts_after.bad, 1);
+            rise_expect("restart_abandon", "RX_SKIPPED", counts_before.skipped, counts_after.skipped, skips);
+            rise_expect("restart_abandon", "RX_DROPPED", counts_before.dropped, counts_after.dropped, skips);
+            rise_expect("restart_abandon", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
+
+            // second phase with car0 up as well
+            generator_pace[0] = 255;
+            wait_core(timeout_effective() + 1000);
+        end
+        for (int k = 0; k < 4; k++)
+            generator_pace[k] = 255;
+        report_frames("restart_abandon");
+    endtask
+
+    // =======================================================================
     // Timeout skip while a segment arrives
     // =======================================================================
 
@@ -1707,3 +2260,80 @@
             fail($sformatf("gaps: %0d numbers skipped after idle gaps at the far end", data));
         report_frames("gaps");
     endtask
+
+    // =======================================================================
+    // Headers with a good CHECK and LENGTH over 128
+    // =======================================================================
+
+    // The header carries the next number but takes none, so the far end's
+    // numbering goes on as if it had not been sent. Its payload words follow
+    // as LENGTH asks, so that a deframer that took the header would find a
+    // whole segment.
+    function automatic void far_long_header(input int k, input int kind, input int length);
+        generator_push(k, 1, header_word(far_seq, 1, 1, kind, far_restart_now(), length), 0);
+        for (int w = 0; w < (length + 3) / 4; w++)
+            generator_push(k, 0, {8'hA5, length[7:0], w[15:0]}, 0);
+        far_bad_sent++;
+    endfunction
+
+    task automatic test_deframer_length();
+        int          lengths [6];
+        int          k;
+        int          bad_before;
+        int          delivered;
+        frame_item   item;
+        frame_item   around[$];
+        logic [31:0] bad [2];
+        logic [31:0] skipped [2];
+        logic [31:0] dropped [2];
+
+        use_generator();
+        set_delays(0, 7, 13, 21);
+        lengths = '{129, 136, 160, 200, 252, 255};
+        wait_car(400);
+        far_traffic(12, 8, 200, 100);
+        generator_flush();
+        wait_core(2000);
+        snapshot();
+        read_register(REG_RX_BAD, bad[0]);
+        read_register(REG_RX_SKIPPED, skipped[0]);
+        read_register(REG_RX_DROPPED, dropped[0]);
+        bad_before = far_bad_sent;
+
+        // each long header between two frames on its own carrier
+        for (int n = 0; n < 6; n++) begin
+            k = n % 4;
+            item = far_frame(far_flow_frame(n, 200, 3000 + n), k, FAULT_NONE, 0);
+            around.push_back(item);
+            far_long_header(k, n % 3, lengths[n]);
+            item = far_frame(far_flow_frame(n + 8, 200, 3100 + n), k, FAULT_NONE, 0);
+            around.push_back(item);
+            far_traffic(6, 8, 200, 3200 + 20 * n);
+        end
+        generator_flush();
+        wait_core(4000);
+        drain(40000);
+
+        // rejected and counted, and nothing else lost
+        snapshot();
+        read_register(REG_RX_BAD, bad[1]);
+        read_register(REG_RX_SKIPPED, skipped[1]);
+        read_register(REG_RX_DROPPED, dropped[1]);
+        delivered = 0;
+        foreach (around[i])
+            if (around[i].delivered)
+                delivered++;
+        $display("deframer_length: %0d headers of LENGTH 129 to 255, RX_BAD +%0d, RX_SKIPPED +%0d, RX_DROPPED +%0d, %0d of %0d frames beside them delivered",
+                 far_bad_sent - bad_before, bad[1] - bad[0], skipped[1] - skipped[0], dropped[1] - dropped[0],
+                 delivered, around.size());
+        if (bad[1] - bad[0] != far_bad_sent - bad_before)
+            fail($sformatf("deframer_length: RX_BAD counts %0d for %0d headers with LENGTH over 128",
+                           bad[1] - bad[0], far_bad_sent - bad_before));
+        if (skipped[1] != skipped[0] || dropped[1] != dropped[0])
+            fail($sformatf("deframer_length: RX_SKIPPED +%0d and RX_DROPPED +%0d, where the numbering has no gap",
+                           skipped[1] - skipped[0], dropped[1] - dropped[0]));
+        if (delivered != around.size())
+            fail($sformatf("deframer_length: %0d of the %0d frames beside the long headers not delivered",
+                           around.size() - delivered, around.size()));
+        report_frames("deframer_length");
+    endtask
