// ===========================================================================
// lag_tb_tests.svh - test sequences of the testbench
// ===========================================================================

    // =======================================================================
    // Workload and throughput
    // =======================================================================

    task automatic measure_window(input longint length);
        window_from  = car_cycle + 8;
        window_until = window_from + length;
        wait_car(length + 16);
    endtask

    function automatic longint released_rx_words();
        longint total;
        total = 0;
        foreach (rx_words_of_segment[uid])
            if (segment_frame.exists(uid) && frame_done_uid.exists(segment_frame[uid]))
                total += rx_words_of_segment[uid];
        return total;
    endfunction

    task automatic print_figures();
        real tx_bits;
        real rx_bits;
        longint length;
        length  = window_until - window_from;
        tx_bits = 32.0 * tx_words_window / length;
        rx_bits = 32.0 * released_rx_words() / length;
        $display("FIGURE tx_bits_per_car_cycle %0.2f", tx_bits);
        $display("FIGURE rx_bits_per_car_cycle %0.2f", rx_bits);
        if (tx_bits < 128.0)
            fail($sformatf("TX throughput %0.2f bits per clk_car cycle, below 128", tx_bits));
        if (rx_bits < 128.0)
            fail($sformatf("RX throughput %0.2f bits per clk_car cycle, below 128", rx_bits));
    endtask

    task automatic test_workload();
        set_delays(240, 0, 160, 80);
        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 64;
        source_flows      = 256;
        wait_core(timeout_effective() + 1600);
        if (inject == "slow")
            cap[3] = 8'd250;
        measure_window(2048);
        wait_car(300);
        drain(40000);
        print_figures();
        report_frames("workload");
        check_counters_clean(0);
    endtask

    // =======================================================================
    // Model vectors, frame sizes and back pressure
    // =======================================================================

    task automatic test_vectors();
        int count;
        bit valid_seen;
        write_setting(REG_REFRESH, 0);
        set_delays(0, 30, 60, 90);
        sink_ready_percent = 70;
        source_gap_percent = 10;
        tx_vectors = 1;
        source_hold = 1;
        load_frame_vectors(count);
        wait_core(timeout_effective());
        source_hold = 0;

        // tvalid must rise while m_axis is held off briefly, well inside the reorder buffer
        wait_core(3000);
        sink_ready_percent = 0;
        valid_seen = 0;
        repeat (200) begin
            wait_core(1);
            valid_seen |= m_axis_tvalid;
        end
        if (!valid_seen)
            fail("m_axis_tvalid waited for tready");
        sink_ready_percent = 70;
        drain(400000);
        if (vectors_compared != count - 1)
            fail($sformatf("vectors: %0d of %0d frames compared", vectors_compared, count - 1));
        report_frames("vectors");
        check_counters_clean(0);
    endtask

    // =======================================================================
    // Shift mode clocks
    // =======================================================================

    // the forwarded clocks follow scan_clk in phase while test_mode is set
    task automatic check_shift_clocks();
        int wrong;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        wrong     = 0;
        @(posedge scan_clk);
        repeat (8) begin
            @(posedge scan_clk) #1;
            if (clk_cfg_out !== 1'b1 || clk_car_out !== 4'hF)
                wrong++;
            @(negedge scan_clk) #1;
            if (clk_cfg_out !== 1'b0 || clk_car_out !== 4'h0)
                wrong++;
        end
        if (wrong > 0)
            fail($sformatf("shift mode: clk_cfg_out and clk_car_out differ from scan_clk in %0d of 16 samples", wrong));
        test_mode = 1'b0;
        scan_en   = 1'b0;
    endtask

    // =======================================================================
    // Registers
    // =======================================================================

    task automatic expect_error(input int address);
        logic [31:0] data;
        logic [1:0]  response;
        axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
        if (response != 2'b10)
            fail($sformatf("register port: write to empty address %03x answered %0d", address, response));
        axil_read(address, data, response);
        if (response != 2'b10 || data != 32'd0)
            fail($sformatf("register port: read of empty address %03x answered %0d with %08x", address, response, data));
    endtask

    // a write and a read presented in one cycle, the write first
    task automatic write_and_read(input int address, input logic [31:0] value, output logic [31:0] data);
        int waited;
        bit written;
        bit read_done;
        bit write_taken;
        bit read_taken;
        s_axil_awaddr  = address[11:0];
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = value;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        s_axil_araddr  = address[11:0];
        s_axil_arvalid = 1'b1;
        s_axil_bready  = 1'b1;
        s_axil_rready  = 1'b1;
        written   = 0;
        read_done = 0;
        waited    = 0;
        while (!(written && read_done) && waited < 200) begin
            @(posedge clk_cfg_out);
            waited++;
            write_taken = s_axil_awready && s_axil_awvalid;
            read_taken  = s_axil_arready && s_axil_arvalid;
            if (s_axil_bvalid)
                written = 1;
            if (s_axil_rvalid) begin
                read_done = 1;
                data = s_axil_rdata;
                if (!written)
                    fail("register port: read answered before the write of the same cycle");
            end
            #1;
            if (write_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid  = 1'b0;
            end
            if (read_taken)
                s_axil_arvalid = 1'b0;
            if (written)
                s_axil_bready = 1'b0;
            if (read_done)
                s_axil_rready = 1'b0;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
        if (waited >= 200)
            fail("register port: write and read together never finished");
    endtask

    task automatic check_defaults();
        read_expect(REG_ID, 32'h4C41_4701, "ID");
        read_expect(REG_CONTROL, 32'h0, "CONTROL");
        read_expect(REG_MIN_CODE, 32'h10, "MIN_CODE");
        read_expect(REG_TIMEOUT, 32'h474, "TIMEOUT");
        read_expect(REG_REFRESH, 32'h2EE0, "REFRESH_PERIOD");
        for (int k = 0; k < 4; k++) begin
            read_expect(REG_WEIGHT + 4 * k, 32'hFF, $sformatf("WEIGHT%0d", k));
            read_expect(REG_OVERRIDE + 4 * k, 32'h0, $sformatf("OVERRIDE%0d", k));
        end
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0]  response;
        int          counted;
        int          lost_flows;
        logic [31:0] dropped;

        // reset values
        check_defaults();
        for (int k = 0; k < 4; k++)
            read_expect(REG_CODE + 4 * k, 32'd255, $sformatf("CODE%0d", k));
        for (int address = REG_TX_FRAMES; address <= REG_RX_RESTARTS; address += 4)
            read_expect(address, 32'd0, $sformatf("counter %03x", address));
        read_register(REG_STATUS, data);
        if (data[31:7] != 0)
            fail($sformatf("STATUS reads %08x, unused bits set", data));

        // fields, masks and strobes
        write_setting(REG_MIN_CODE, 32'h1FF);
        read_expect(REG_MIN_CODE, 32'hFF, "MIN_CODE");
        write_setting(REG_MIN_CODE, 32'h0);
        read_expect(REG_MIN_CODE, 32'h1, "MIN_CODE of 0");
        write_setting(REG_MIN_CODE, 32'h10);
        write_setting(REG_TIMEOUT, 32'hFFFF_FFFF);
        read_expect(REG_TIMEOUT, 32'hFFFF, "TIMEOUT");
        write_setting(REG_TIMEOUT, 32'h474);
        axil_write(REG_TIMEOUT, 32'h0000_1234, 4'h1, response);
        read_expect(REG_TIMEOUT, 32'h434, "TIMEOUT low byte");
        axil_write(REG_TIMEOUT, 32'h0000_1234, 4'h2, response);
        read_expect(REG_TIMEOUT, 32'h1234, "TIMEOUT high byte");
        write_setting(REG_TIMEOUT, 32'h474);
        write_setting(REG_REFRESH, 32'hFFFF_FFFF);
        read_expect(REG_REFRESH, 32'hFF_FFFF, "REFRESH_PERIOD");
        axil_write(REG_REFRESH, 32'h0012_3456, 4'h4, response);
        read_expect(REG_REFRESH, 32'h12_FFFF, "REFRESH_PERIOD byte 2");
        write_setting(REG_REFRESH, 32'h2EE0);
        for (int k = 0; k < 4; k++) begin
            write_setting(REG_WEIGHT + 4 * k, 32'h1234_5600 + 17 * k);
            read_expect(REG_WEIGHT + 4 * k, 17 * k, $sformatf("WEIGHT%0d", k));
            write_setting(REG_OVERRIDE + 4 * k, 32'hFFFF_FE00 + 40 * k);
            read_expect(REG_OVERRIDE + 4 * k, 32'h0000_0000 + 40 * k, $sformatf("OVERRIDE%0d", k));
        end
        axil_write(REG_WEIGHT, 32'h0000_00AB, 4'h0, response);
        read_expect(REG_WEIGHT, 32'h0, "WEIGHT0 without strobes");

        // effective codes from cap, weight and override
        write_setting(REG_WEIGHT + 0, 127);
        write_setting(REG_WEIGHT + 4, 255);
        write_setting(REG_OVERRIDE + 4, 32'h100 | 100);
        write_setting(REG_WEIGHT + 8, 63);
        write_setting(REG_OVERRIDE + 8, 32'h0FF);
        write_setting(REG_WEIGHT + 12, 255);
        write_setting(REG_OVERRIDE + 12, 32'h0);
        set_cap(3, 77);
        wait_car(8);
        for (int k = 0; k < 4; k++)
            read_expect(REG_CODE + 4 * k, bench_code(k), $sformatf("CODE%0d", k));
        set_cap(3, 255);
        for (int k = 0; k < 4; k++) begin
            write_setting(REG_WEIGHT + 4 * k, 255);
            write_setting(REG_OVERRIDE + 4 * k, 0);
        end

        // read-only and empty addresses
        axil_write(REG_ID, 32'h0, 4'hF, response);
        read_expect(REG_ID, 32'h4C41_4701, "ID after a write");
        axil_write(REG_CONTROL, 32'hFFFF_FFFE, 4'hF, response);
        read_expect(REG_CONTROL, 32'h0, "CONTROL");
        expect_error(12'h018);
        expect_error(12'h01C);
        expect_error(12'h050);
        expect_error(12'h0FC);
        expect_error(12'h12C);
        expect_error(12'h800);
        expect_error(12'hFFC);

        // write and read of one register in one cycle
        write_and_read(REG_WEIGHT + 8, 32'h5A, data);
        if (data != 32'h5A)
            fail($sformatf("register port: read beside a write returned %08x, not the written 5a", data));
        write_setting(REG_WEIGHT + 8, 255);

        // reads hold the snapshot until the next one
        set_delays(0, 10, 20, 30);
        source_auto = 1;
        source_length_min = 64;
        source_length_max = 300;
        source_flows = 32;
        wait_core(4000);
        drain(40000);
        read_expect(REG_TX_FRAMES, 32'd0, "TX_FRAMES before a snapshot");
        check_counters_clean(0);
        counted = tx_frames_expected;
        source_auto = 1;
        wait_core(1000);
        drain(40000);
        read_expect(REG_TX_FRAMES, counted, "TX_FRAMES until the next snapshot");
        check_counters_clean(0);

        // install loss repaired by the refresh sweep
        write_setting(REG_REFRESH, 4);
        source_unique = 0;
        source_flows  = 12;
        source_length_min = 64;
        source_length_max = 64;
        source_gap_percent = 60;
        for (int i = 0; i < 512; i++)
            rx_context_risk[i] = -1;
        // new flows, so the corrupted headers are installs
        source_flow_base = 1000;
        for (int k = 0; k < 4; k++)
            line_flips[k] = 2;
        source_auto = 1;
        wait_core(12000);
        drain(60000);
        lost_flows = 0;
        for (int i = 0; i < 512; i++)
            if (rx_context_risk[i] >= 0)
                lost_flows++;
        if (lost_flows > 0)
            fail($sformatf("refresh sweep: %0d flows still without a context at the receiver", lost_flows));
        snapshot();
        read_register(REG_RX_BAD, data);
        if (data != link_flip_done)
            fail($sformatf("RX_BAD is %0d after %0d corrupted headers", data, link_flip_done));
        read_register(REG_RX_CTX_MISS, data);
        $display("registers: %0d headers corrupted, %0d compressed frames without context", link_flip_done, data);
        source_gap_percent = 0;

        // a snapshot while the core domain is in reset copies zeros
        read_register(REG_TX_FRAMES, data);
        if (data == 0)
            fail("TX_FRAMES is zero before the core reset");
        wait_car_phase(0);
        rst_core_n = 1'b0;
        wait_core(8);
        snapshot();
        read_expect(REG_TX_FRAMES, 32'd0, "TX_FRAMES from a snapshot in core reset");
        read_expect(REG_RX_FRAMES, 32'd0, "RX_FRAMES from a snapshot in core reset");
        rst_core_n = 1'b1;
        core_reset_seen(0);
        wait_core(8);
        read_register(REG_STATUS, data);
        if (!data[6])
            fail($sformatf("STATUS %08x: no sweep shown right after a core reset", data));
        wait_core(600);
        read_register(REG_STATUS, data);
        if (data[6])
            fail($sformatf("STATUS %08x: sweep still shown 600 cycles after a core reset", data));
        snapshot();
        for (int address = REG_TX_FRAMES; address <= REG_RX_RESTARTS; address += 4)
            if (address != REG_RX_RESTARTS && address != REG_RX_DROPPED)
                counter_within(address, 0, 0, $sformatf("counter %03x after a core reset", address));

        // settings live in the register domain and survive a core reset
        read_expect(REG_REFRESH, 32'd4, "REFRESH_PERIOD after a core reset");
        write_setting(REG_REFRESH, 32'h2EE0);
        check_defaults();

        // oversize frames and their end marker
        // An oversize frame puts 190 beats through the body FIFO and a 64-byte frame 5,
        // so eight pairs leave the marker once in each of the FIFO's eight slots.
        snapshot();
        read_register(REG_TX_DROPPED, dropped);
        read_register(REG_TX_FRAMES, data);
        for (int n = 0; n < 8; n++) begin
            source_queue.push_back(new_frame(make_tagged(64'h0000_0800_0000_0000 + n, 64'h0000_0800_0100_0000 + n, 0,
                                                         300 + n, 16'h0800, 1600, 600 + n)));
            source_queue.push_back(new_frame(make_tagged(64'h0000_0800_0000_0010 + n, 64'h0000_0800_0100_0010 + n, 0,
                                                         320 + n, 16'h0800, 64, 700 + n)));
        end
        drain(60000);
        snapshot();
        counter_within(REG_TX_DROPPED, dropped + 8, dropped + 8, "TX_DROPPED after eight oversize frames");
        counter_within(REG_TX_FRAMES, data + 8, data + 8, "TX_FRAMES beside eight oversize frames");

        // after a core reset the round robin starts at carrier 0
        if (tx_last_carrier == 3) begin
            source_queue.push_back(new_frame(far_flow_frame(30, 64, 800)));
            drain(20000);
        end
        pulse_rst_core_n(0);
        wait_core(timeout_effective() + 600);
        source_queue.push_back(new_frame(far_flow_frame(31, 64, 801)));
        drain(20000);
        if (tx_first_carrier != 0)
            fail($sformatf("round robin: first segment after a core reset went to carrier %0d, not 0", tx_first_carrier));
    endtask

    // =======================================================================
    // Resets
    // =======================================================================

    // wait until both streams are inside a frame
    task automatic wait_mid_frames();
        int waited;
        waited = 0;
        while (!(sink_open && source_frame != null && source_beat > 0 && !s_axis_tlast) && waited < 40000) begin
            @(posedge clk_core) #1;
            waited++;
        end
        if (waited >= 40000)
            fail("resets: the streams were never both inside a frame");
    endtask

    task automatic check_sweep_ready();
        while (!s_axis_tready && core_cycle - core_release < 4000)
            @(posedge clk_core) #1;
        if (core_cycle - core_release < 512)
            fail($sformatf("s_axis_tready rose %0d cycles after a core reset, before the sweep of 512",
                           core_cycle - core_release));
        if (!s_axis_tready)
            fail("s_axis_tready stayed low after a core reset");
    endtask

    task automatic traffic_settings();
        write_setting(REG_WEIGHT + 4, 200);
    endtask

    task automatic test_resets();
        logic [31:0] data;
        logic [1:0]  response;
        int          delivered;

        set_delays(0, 20, 40, 60);
        traffic_settings();
        sink_ready_percent = 80;
        source_auto        = 1;
        source_length_min  = 64;
        source_length_max  = 1522;
        source_flows       = 64;
        wait_core(3000);

        for (int phase = 0; phase < 4; phase++) begin
            // core domain alone, both streams inside a frame
            wait_mid_frames();
            delivered = frames_delivered;
            pulse_rst_core_n(phase);
            check_sweep_ready();
            wait_core(4 * timeout_effective() + 2400);
            if (frames_delivered == delivered)
                fail($sformatf("resets: nothing delivered after core reset in phase %0d", phase));

            // register domain alone, with an access at once
            snapshot();
            read_register(REG_TX_FRAMES, data);
            pulse_rst_cfg_n(phase);
            axil_read(REG_WEIGHT + 4, data, response);
            if (data != 32'hFF || response != 2'b00)
                fail($sformatf("resets: WEIGHT1 reads %08x after a register reset", data));
            read_expect(REG_TIMEOUT, 32'h474, "TIMEOUT after a register reset");
            snapshot();
            counter_within(REG_TX_FRAMES, 1, 32'hFFFF_FFFF, "TX_FRAMES after a register reset");
            traffic_settings();
            wait_core(2000);

            // carrier domain alone
            delivered = frames_delivered;
            pulse_rst_car_n(phase);
            wait_core(3 * timeout_effective() + 3000);
            if (frames_delivered == delivered)
                fail($sformatf("resets: nothing delivered after carrier reset in phase %0d", phase));

            // power-on reset alone
            delivered = frames_delivered;
            pulse_rst_n(phase, 1);
            traffic_settings();
            check_sweep_ready();
            wait_core(4 * timeout_effective() + 2400);
            if (frames_delivered == delivered)
                fail($sformatf("resets: nothing delivered after rst_n in phase %0d", phase));

            // every reset together
            delivered = frames_delivered;
            wait_car_phase(phase);
            quiet_until = core_cycle + 64000;
            rst_n      = 1'b0;
            rst_core_n = 1'b0;
            rst_cfg_n  = 1'b0;
            rst_car_n  = 1'b0;
            @(posedge clk_core) #1;
            source_hold  = 1;
            source_frame = null;
            repeat (31) @(posedge clk_core) #1;
            rst_n      = 1'b1;
            rst_core_n = 1'b1;
            rst_cfg_n  = 1'b1;
            rst_car_n  = 1'b1;
            settings_default();
            core_reset_seen(1);
            source_tail_cut = 0;
            source_hold     = 0;
            axil_read(REG_ID, data, response);
            if (data != 32'h4C41_4701)
                fail($sformatf("resets: ID reads %08x right after every reset", data));
            traffic_settings();
            check_sweep_ready();
            quiet_until = core_cycle + 2 * timeout_effective() + 2000;
            wait_core(4 * timeout_effective() + 2400);
            if (frames_delivered == delivered)
                fail($sformatf("resets: nothing delivered after all resets in phase %0d", phase));
        end

        drain(80000);
        report_frames("resets");
        $display("resets: %0d m_axis frames closed and %0d s_axis tails discarded across core resets",
                 frames_closed, tails_discarded);
        if (frames_closed < 4 || tails_discarded < 4)
            fail("resets: a core reset did not meet both streams inside a frame");
    endtask

    // =======================================================================
    // Full load with one late carrier
    // =======================================================================

    // Car0's code falls to code four words into one of its segments, and
    // comes back to 255 once that segment has ended, or after hold clk_car
    // cycles at code 0. The frame of that segment may be lost or end early,
    // by one number at most, and every other frame must arrive whole.
    task automatic late_code_drop(input int code, input int hold);
        logic [31:0] counts_before [3];
        logic [31:0] counts_after [3];
        int          lost_before;
        int          lost;
        int          skipped;
        int          dropped;
        int          bad;
        int          waited;
        segment_item segment;

        source_auto       = 1;
        source_unique     = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(8000);
        snapshot();
        read_register(REG_RX_SKIPPED, counts_before[0]);
        read_register(REG_RX_DROPPED, counts_before[1]);
        read_register(REG_RX_BAD, counts_before[2]);
        lost_before = frames_cut + frames_dropped;

        // drop in mid-segment
        wait_segment_start(0, 64);
        wait_car(4);
        segment = tx_segment[0];
        if (segment == null) begin
            fail("load: no segment on car0 to drop the code in");
            return;
        end
        if (inject != "drop")
            segment.lost = 1;
        cap[0] = code[7:0];
        if (code == 0) begin
            wait_car(hold);
        end else begin
            waited = 0;
            while (tx_segment[0] == segment && waited < 20000) begin
                wait_car(1);
                waited++;
            end
            if (tx_segment[0] == segment)
                fail($sformatf("load: segment %0d still on car0 after 20000 cycles at code %0d", segment.seq, code));
        end
        set_cap(0, 255);
        wait_core(2 * timeout_effective() + 4000);
        drain(60000);

        // one number at most, and the counters account for it
        snapshot();
        read_register(REG_RX_SKIPPED, counts_after[0]);
        read_register(REG_RX_DROPPED, counts_after[1]);
        read_register(REG_RX_BAD, counts_after[2]);
        lost    = frames_cut + frames_dropped - lost_before;
        skipped = counts_after[0] - counts_before[0];
        dropped = counts_after[1] - counts_before[1];
        bad     = counts_after[2] - counts_before[2];
        $display("load: code drop to %0d on the late carrier in segment %0d, %0d numbers lost, RX_SKIPPED +%0d, RX_DROPPED +%0d, RX_BAD +%0d",
                 code, segment.seq, lost, skipped, dropped, bad);
        if (lost > 1 || (code == 0 && lost != 1))
            fail($sformatf("load: %0d numbers lost after a code drop to %0d", lost, code));
        if (skipped != lost)
            fail($sformatf("load: RX_SKIPPED counts %0d for %0d lost numbers", skipped, lost));
        if (dropped != skipped)
            fail($sformatf("load: RX_DROPPED counts %0d, the late segment of %0d skipped numbers", dropped, skipped));
        if (bad != (code == 0 ? 1 : 0))
            fail($sformatf("load: RX_BAD counts %0d after a code drop to %0d", bad, code));
    endtask

    task automatic test_load();
        set_delays(240, 0, 0, 0);
        source_auto       = 1;
        source_unique     = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(timeout_effective() + 12000);
        source_unique     = 0;
        source_flows      = 256;
        source_length_min = 81;
        source_length_max = 81;
        wait_core(12000);
        drain(40000);
        check_counters_clean(0);

        // code drops on the late carrier, to 0 and to 1
        late_code_drop(0, 400);
        late_code_drop(1, 0);
        report_frames("load");
    endtask

    // =======================================================================
    // Skew with maximum-length segments
    // =======================================================================

    task automatic set_caps(input int c0, input int c1, input int c2, input int c3);
        @(posedge clk_car_out[0]) #1;
        cap[0] = c0[7:0];
        cap[1] = c1[7:0];
        cap[2] = c2[7:0];
        cap[3] = c3[7:0];
    endtask

    task automatic test_skew();
        set_delays(240, 0, 120, 60);
        source_auto       = 1;
        source_length_min = 1522;
        source_length_max = 1522;
        source_flows      = 16;
        wait_core(timeout_effective() + 10000);
        set_caps(128, 255, 64, 32);
        wait_core(14000);
        set_caps(32, 64, 128, 255);
        wait_core(14000);
        drain(80000);
        report_frames("skew");
        check_counters_clean(0);
    endtask

    // =======================================================================
    // Code changes, a carrier at 0, weights and overrides
    // =======================================================================

    function automatic bit segment_starting(input int k, input int length);
        segment_item segment;
        segment = tx_segment[k];
        if (segment == null)
            return 0;
        return segment.payload.size() <= 8 && segment.length >= length;
    endfunction

    task automatic wait_segment_start(input int k, input int length);
        int waited;
        waited = 0;
        do begin
            @(posedge clk_car_out[0]) #1;
            waited++;
        end while (!segment_starting(k, length) && waited < 20000);
        if (waited >= 20000)
            fail($sformatf("no segment of %0d bytes on carrier %0d", length, k));
    endtask

    task automatic test_codes();
        int     start_seq;
        int     numbers;
        int     taken [4];
        longint now;
        logic [31:0] data;

        set_delays(0, 60, 120, 180);
        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 300;
        source_flows      = 128;
        wait_core(timeout_effective() + 3000);

        // a code drop in mid-segment
        wait_segment_start(1, 64);
        cap[1] = 8'd100;
        wait_car(300);
        set_cap(1, 255);
        wait_core(3000);

        // a carrier to 0 in mid-segment, away for more than 4096 numbers
        wait_segment_start(2, 64);
        now = core_cycle;
        cap[2] = 8'd0;
        mark_lossy(now - 400, now + 4 * 400);
        source_length_max = 64;
        start_seq = tx_segments_seen;
        numbers   = 0;
        while (numbers < 4200) begin
            wait_car(64);
            numbers = tx_segments_seen - start_seq;
            if (core_cycle - now > 400000) begin
                fail("codes: numbering stalled with one carrier at 0");
                break;
            end
        end
        read_register(REG_STATUS, data);
        if (data[2])
            fail($sformatf("STATUS %08x: carrier 2 still active after thousands of numbers at code 0", data));
        set_cap(2, 255);
        wait_core(timeout_effective() + 3000);

        // weights and overrides during traffic
        source_length_max = 600;
        write_setting(REG_WEIGHT + 0, 127);
        write_setting(REG_OVERRIDE + 12, 32'h100 | 64);
        wait_core(4000);
        for (int k = 0; k < 4; k++)
            read_expect(REG_CODE + 4 * k, bench_code(k), $sformatf("CODE%0d", k));
        write_setting(REG_OVERRIDE + 4, 32'h100 | 8);
        wait_core(4000);
        write_setting(REG_OVERRIDE + 4, 0);
        write_setting(REG_WEIGHT + 0, 255);
        write_setting(REG_OVERRIDE + 12, 0);
        wait_core(timeout_effective() + 3000);

        // code 16 against MIN_CODE 20, then against 16
        write_setting(REG_MIN_CODE, 20);
        set_caps(16, 255, 16, 255);
        wait_core(6000);
        read_expect(REG_CODE + 0, 16, "CODE0 at cap 16");
        read_expect(REG_CODE + 8, 16, "CODE2 at cap 16");
        taken = tx_segments_on;
        write_setting(REG_MIN_CODE, inject == "min_code" ? 20 : 16);
        wait_core(timeout_effective() + 6000);
        if (tx_segments_on[0] == taken[0] || tx_segments_on[2] == taken[2])
            fail("codes: carriers 0 and 2 took no segment at code 16 with MIN_CODE 16");
        set_caps(255, 255, 255, 255);
        write_setting(REG_MIN_CODE, 16);
        wait_core(timeout_effective() + 3000);

        drain(80000);
        report_frames("codes");
    endtask

    // =======================================================================
    // Far-end restart and near-end core reset
    // =======================================================================

    function automatic bytes_t far_flow_frame(input int flow, input int length, input int stamp);
        return make_tagged(64'h0000_0600_0000_0000 + flow, 64'h0000_0600_0100_0000 + flow, stamp % 16,
                           100 + flow, 16'h0800, length, stamp);
    endfunction

    // a second header with the same table index as flow
    function automatic bytes_t colliding_frame(input bytes_t frame, input int length, input int stamp);
        bytes_t other;
        int     wanted;
        wanted = frame_index(frame);
        for (int n = 1; n < 100000; n++) begin
            other = make_tagged(64'h0000_0700_0000_0000 + n, 64'h0000_0700_0100_0000 + n, 0, 200, 16'h0800, length, stamp);
            if (frame_index(other) == wanted)
                return other;
        end
        return other;
    endfunction

    task automatic use_generator();
        tx_to_scoreboard = 0;
        for (int k = 0; k < 4; k++) begin
            line_from_generator[k] = 1;
            generator_pace[k] = 255;
            generator_reserved[k] = -1;
        end
        generator_keepalive = 1;
    endtask

    // wait until the generator queues are empty
    task automatic generator_flush();
        int waited;
        waited = 0;
        while ((generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
                + generator_queue[3].size()) > 0 && waited < 100000) begin
            @(posedge clk_car_out[0]) #1;
            waited++;
        end
    endtask

    task automatic far_traffic(input int frames, input int flows, input int length, input int stamp);
        frame_item item;
        for (int n = 0; n < frames; n++) begin
            item = far_frame(far_flow_frame(n % flows, length, stamp + n), -1, FAULT_NONE, 0);
            while (generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
                   + generator_queue[3].size() > 64)
                @(posedge clk_car_out[0]) #1;
        end
    endtask

    task automatic test_restart();
        bytes_t    victim;
        bytes_t    intruder;
        bytes_t    single;
        frame_item item;
        logic [31:0] data;

        use_generator();
        write_setting(REG_TIMEOUT, 1140);
        set_delays(240, 0, 0, 0);
        wait_car(400);

        // flow X installed before the restart
        victim = far_flow_frame(5, 100, 1);
        item = far_frame(victim, 1, FAULT_NONE, 0);
        far_traffic(200, 24, 64, 1000);
        generator_flush();

        // far-end restart while car0 still carries old segments
        far_traffic(24, 24, 96, 3000);
        far_restart(2 * 1140);
        mark_lossy(core_cycle - 3000, core_cycle);
        scoreboard_lossy();
        // flow Y takes X's index with the same GEN, and its install is lost
        intruder = colliding_frame(victim, 100, 7);
        item = far_frame(intruder, 1, FAULT_FLIP, 0);
        for (int n = 0; n < 6; n++)
            item = far_frame(colliding_frame(victim, 100 + n, 8 + n), 2, FAULT_NONE, 0);
        far_traffic(300, 24, 64, 5000);
        generator_flush();
        wait_car(600);
        snapshot();
        read_register(REG_RX_RESTARTS, data);
        if (data != 1)
            fail($sformatf("restart: RX_RESTARTS is %0d after one far-end restart", data));

        // near-end core reset in mid-traffic
        far_traffic(60, 24, 64, 9000);
        pulse_rst_core_n(1);
        for (int i = 0; i < 512; i++)
            far_risk[i] = -2;
        far_traffic(200, 24, 64, 12000);
        // the far end sweeps its table, so every flow installs again
        far_table.clear();
        far_traffic(300, 24, 64, 15000);
        generator_flush();
        wait_core(4000);
        drain(40000);

        // acquisition after a core reset, with two older heads right behind the first
        generator_keepalive = 0;
        set_delays(0, 0, 0, 0);
        wait_car(300);
        pulse_rst_core_n(0);
        far_table.clear();
        for (int i = 0; i < 512; i++)
            far_risk[i] = -2;
        wait_core(200);
        for (int k = 0; k < 4; k++)
            generator_credit[k] = 255;
        for (int k = 2; k >= 0; k--) begin
            single = far_flow_frame(40 + k, 64, 13000 + k);
            single[12] = 8'h08;
            single[13] = 8'h00;
            item = far_frame(single, k, FAULT_NONE, 0);
        end
        generator_flush();
        wait_car(200);
        generator_keepalive = 1;
        far_traffic(40, 24, 64, 14000);
        generator_flush();
        wait_core(4000);
        drain(40000);
        snapshot();
        read_register(REG_RX_DROPPED, data);
        if (data != 0)
            fail($sformatf("restart: %0d heads dropped around acquisition", data));
        report_frames("restart");
    endtask

    // =======================================================================
    // Timeout skip while a segment arrives
    // =======================================================================

    task automatic test_timeout();
        int        timeout_value;
        int        offset;
        int        seq_late;
        bytes_t    late_payload;
        frame_item item;
        logic [31:0] data;
        int        trials;
        int        released;
        int        late_uid;
        int        skipped;

        use_generator();
        set_delays(0, 0, 0, 0);
        timeout_value = 400;
        write_setting(REG_TIMEOUT, timeout_value);
        wait_car(400);
        far_traffic(40, 8, 64, 100);
        generator_flush();
        wait_car(200);

        // The timer starts when N+1 is whole on car1, and N's header arrives on car0 at
        // an offset from that. The sweep crosses the timeout in core-cycle steps.
        trials = 0;
        released = 0;
        for (offset = 90; offset <= 114; offset++) begin
            write_setting(REG_TIMEOUT, timeout_value + (offset % 4));
            wait_car(100);

            // number N waits on car0, N+1 arrives whole on car1, the idles of the others do not pass N
            seq_late = far_seq;
            generator_reserved[0] = seq_late;
            generator_reserved[2] = seq_late;
            generator_reserved[3] = seq_late;
            far_seq = seq_add(far_seq, 1);
            item = new_frame(make_tagged(64'h0000_0A00_0000_0001, 64'h0000_0A00_0000_0002, 0, 0, 16'h0800, 64,
                                         50000 + offset));
            item.data[12] = 8'h08;
            item.data[13] = 8'h00;
            item.may_drop = 1;
            late_payload = item.data;
            late_uid = item.uid;
            scoreboard_push(item);
            item = far_frame(make_tagged(64'h0000_0A00_0000_0003, 64'h0000_0A00_0000_0004, 0, 0, 16'h0800, 64,
                                         60000 + offset), 1, FAULT_NONE, 0);
            wait_car(18 + offset);

            // N's header arrives near the timeout, then its payload slowly
            generator_pace[0] = 32;
            generator_credit[0] = 255;
            void'(far_segment(0, seq_late, 1, 1, KIND_PLAIN, late_payload, FAULT_NONE));
            generator_reserved[0] = -1;
            generator_reserved[2] = -1;
            generator_reserved[3] = -1;
            wait_car(16 * 8 + 40);
            generator_pace[0] = 255;

            // car0 must carry on
            far_traffic(6, 8, 64, 70000 + 100 * offset);
            generator_flush();
            wait_car(200);
            trials++;
            released += frame_done_uid.exists(late_uid);
        end
        $display("timeout: N released in %0d of %0d trials", released, trials);
        if (released == 0 || released == trials)
            fail("timeout: the offsets did not cross the timeout");

        // a burst that needs most of the pool, with car0 late, shows no page was lost
        set_delays(120, 0, 0, 0);
        wait_car(200);
        far_traffic(120, 8, 128, 90000);
        generator_flush();
        wait_core(4000);
        drain(40000);
        snapshot();
        read_register(REG_RX_SKIPPED, data);
        $display("timeout: %0d trials, %0d numbers skipped", trials, data);
        if (data > trials - released)
            fail($sformatf("timeout: %0d numbers skipped in %0d trials", data, trials));

        // a gap in the numbers that only a full pool skips, so that every page is taken
        write_setting(REG_TIMEOUT, 60000);
        set_delays(0, 0, 0, 0);
        generator_reserved[0] = far_seq;
        wait_car(200);
        skipped = data;
        far_seq = seq_add(far_seq, inject == "gap" ? 0 : 200);
        far_lossy_until = core_cycle + 1000000;
        for (int n = 0; n < 60; n++)
            item = far_frame(far_flow_frame(n % 8, 120, 95000 + n), 1 + n % 3, FAULT_NONE, 0);
        generator_flush();
        wait_core(4000);
        far_lossy_until = core_cycle;
        generator_reserved[0] = -1;
        write_setting(REG_TIMEOUT, timeout_value);
        wait_car(200);
        far_traffic(60, 8, 64, 96000);
        generator_flush();
        wait_core(4000);
        drain(40000);
        snapshot();
        read_register(REG_RX_SKIPPED, data);
        $display("timeout: %0d numbers skipped around a full pool", data - skipped);
        if (data < skipped + 200)
            fail($sformatf("timeout: %0d numbers skipped across a gap of 200", data - skipped));
        report_frames("timeout");
    endtask

    // =======================================================================
    // Corrupted and truncated segments
    // =======================================================================

    task automatic test_faults();
        frame_item   item;
        logic [31:0] data;
        bytes_t      owner;

        use_generator();
        set_delays(0, 7, 13, 21);
        wait_car(400);
        far_traffic(40, 8, 200, 100);

        for (int round = 0; round < 3; round++) begin
            item = far_frame(far_flow_frame(1, 300, 200 + round), -1, FAULT_FLIP, 1);
            far_traffic(10, 8, 200, 300 + 20 * round);
            item = far_frame(far_flow_frame(2, 300, 400 + round), -1, FAULT_CUT_BY_SOF, 0);
            far_traffic(10, 8, 200, 500 + 20 * round);
            item = far_frame(far_flow_frame(3, 300, 600 + round), -1, FAULT_BAD_LENGTH, 2);
            far_traffic(10, 8, 200, 700 + 20 * round);
            item = far_frame(far_flow_frame(4, 300, 800 + round), -1, FAULT_CUT_BY_SILENCE, 1);
            far_traffic(10, 8, 200, 900 + 20 * round);
            // a bad idle and a stray word outside any segment
            generator_push(3, 1, header_word(far_seq, 0, 0, KIND_IDLE, 0, 4), 0);
            far_bad_sent++;
            generator_push(3, 0, 32'hDEAD_BEEF, 0);
            far_traffic(20, 8, 200, 1100 + 20 * round);
        end

        // a lost install leaves the older entry at its index, with another GEN
        owner = far_flow_frame(20, 100, 2000);
        item = far_frame(owner, -1, FAULT_NONE, 0);
        far_traffic(10, 8, 200, 2100);
        item = far_frame(colliding_frame(owner, 100, 2200), -1, FAULT_FLIP, 0);
        far_traffic(10, 8, 200, 2300);
        for (int n = 0; n < 2; n++) begin
            item = far_frame(colliding_frame(owner, 120 + n, 2400 + n), -1, FAULT_NONE, 0);
            far_traffic(10, 8, 200, 2500 + 20 * n);
        end
        generator_flush();
        wait_core(8000);
        drain(40000);
        snapshot();
        read_register(REG_RX_BAD, data);
        if (data != far_bad_sent)
            fail($sformatf("faults: RX_BAD is %0d after %0d bad segments", data, far_bad_sent));
        read_register(REG_RX_CTX_MISS, data);
        if (data != 2)
            fail($sformatf("faults: RX_CTX_MISS is %0d after two frames behind a lost install", data));
        read_register(REG_RX_RESTARTS, data);
        if (data != 0)
            fail($sformatf("faults: RX_RESTARTS is %0d", data));
        report_frames("faults");
    endtask

    // =======================================================================
    // Idle gaps and a capacity drop after a long segment's header
    // =======================================================================

    task automatic test_gaps();
        frame_item   item;
        logic [31:0] data;

        // 20 us idle, then two frames, with two carriers 5 us slower than the others
        set_delays(150, 0, 150, 0);
        wait_car(600);
        for (int round = 0; round < 6; round++) begin
            source_queue.push_back(new_frame(far_flow_frame(round, 64, 400 + round)));
            source_queue.push_back(new_frame(far_flow_frame(round + 7, 64, 500 + round)));
            wait_car(700);
        end
        drain(20000);
        snapshot();
        read_register(REG_RX_SKIPPED, data);
        if (data != 0)
            fail($sformatf("gaps: %0d numbers skipped after idle gaps", data));

        // capacity drop just after a 128-byte segment's header, one carrier 8 us late
        set_delays(240, 0, 0, 0);
        source_auto       = 1;
        source_length_min = 1522;
        source_length_max = 1522;
        source_flows      = 8;
        wait_core(8000);
        for (int k = 0; k < 4; k += 2) begin
            wait_segment_start(k, 128);
            cap[k] = 8'd64;
            wait_car(600);
            set_cap(k, 255);
            wait_core(6000);
        end
        drain(60000);
        snapshot();
        read_register(REG_RX_SKIPPED, data);
        if (data != 0)
            fail($sformatf("gaps: %0d numbers skipped after a capacity drop", data));

        // far end numbering on from the block's own, with N always on the slow carrier
        set_delays(150, 0, 0, 0);
        far_seq = seq_add(tx_highest, 1);
        use_generator();
        wait_car(300);
        far_traffic(30, 8, 64, 100);
        generator_flush();
        for (int round = 0; round < 4; round++) begin
            wait_car(600);
            item = far_frame(far_flow_frame(round, 64, 200 + round), 0, FAULT_NONE, 0);
            item = far_frame(far_flow_frame(round + 1, 64, 300 + round), 1 + round % 3, FAULT_NONE, 0);
        end
        generator_flush();
        wait_car(600);
        drain(20000);
        snapshot();
        read_register(REG_RX_SKIPPED, data);
        if (data != 0)
            fail($sformatf("gaps: %0d numbers skipped after idle gaps at the far end", data));
        report_frames("gaps");
    endtask
