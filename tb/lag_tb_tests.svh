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
    // Code drop at 6 us of skew with install frames
    // =======================================================================

    // Every frame is a new flow, and goes out as one 66-byte install segment.
    // Car0 is 180 clk_car cycles late. Its code falls to 1 on the edge after
    // one of its headers and returns to 255 when that segment ends, about
    // 2,810 cycles later. None of the three drops may cost a number.
    task automatic test_code_drop_install();
        logic [31:0] skipped [2];
        logic [31:0] dropped [2];
        segment_item segment;
        longint      start;
        longint      stretch;

        set_delays(180, 0, 0, 0);
        write_setting(REG_MIN_CODE, 1);
        write_setting(REG_REFRESH, 0);
        source_auto       = 1;
        source_unique     = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(4 * timeout_effective() + 4000);

        for (int drop = 0; drop < 3; drop++) begin
            snapshot();
            read_register(REG_RX_SKIPPED, skipped[0]);
            read_register(REG_RX_DROPPED, dropped[0]);

            // code 1 from the edge after a header
            wait_core(random_below(400));
            start = car_cycle;
            do
                wait_car(1);
            while ((tx_segment[0] == null || tx_segment[0].payload.size() > 0) && car_cycle - start < 1000);
            segment = tx_segment[0];
            if (segment == null || segment.payload.size() > 0 || segment.kind != KIND_INSTALL || segment.length != 66) begin
                fail("install drop: no 66-byte install segment on car0 to drop the code in");
                break;
            end
            set_cap(0, 1);
            start = car_cycle;
            while (tx_segment[0] == segment && car_cycle - start < 20000)
                wait_car(1);
            cap[0] = 8'd255;
            stretch = car_cycle - start;
            wait_core(4000);

            snapshot();
            read_register(REG_RX_SKIPPED, skipped[1]);
            read_register(REG_RX_DROPPED, dropped[1]);
            $display("install drop %0d: segment %0d at code 1 for %0d clk_car cycles, RX_SKIPPED +%0d, RX_DROPPED +%0d",
                     drop, segment.seq, stretch, skipped[1] - skipped[0], dropped[1] - dropped[0]);
            if (skipped[1] != skipped[0] || dropped[1] != dropped[0])
                fail($sformatf("install drop %0d: number %0d lost at a drop to code 1 on the carrier 6 us late (RX_SKIPPED +%0d, RX_DROPPED +%0d), where the reorder budget of specification 8.4 allows none",
                               drop, segment.seq, skipped[1] - skipped[0], dropped[1] - dropped[0]));
        end

        drain(60000);
        report_frames("install drop");
        check_counters_clean(0);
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
        bytes_t    first_flow;
        frame_item item;
        logic [31:0] data;
        logic [31:0] restarts_before;
        logic [31:0] dropped_before;
        int        timeout_short;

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
        far_restart();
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

        // far-end restart with its only carrier falling twice in the window
        timeout_short = 800;
        write_setting(REG_TIMEOUT, timeout_short);
        for (int k = 0; k < 4; k++)
            generator_pace[k] = k == 1 ? min_code_effective() : 0;
        wait_car(300);
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);
        read_register(REG_RX_DROPPED, dropped_before);
        far_restart();
        while (!(rx_word[1].valid && rx_word[1].sof && rx_word[1].data[15]))
            @(posedge clk_car_out[1]) #1;
        $display("%0d ns: restart: first flagged idle on car1", $time);

        // Each fall stops the sender's window but not the receiver's hold, which runs on for
        // a TIMEOUT after the last word. The short rise sends one flagged idle.
        generator_pace[1] = 0;
        wait_core(2 * timeout_short);
        generator_pace[1] = min_code_effective();
        wait_car(64);
        generator_pace[1] = 0;
        wait_core(2 * timeout_short);
        generator_pace[1] = 255;
        $display("%0d ns: restart: car1 up for good, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);

        // two flows on one index, installed in turn, across the end of the window
        first_flow = far_flow_frame(60, 64, 20000);
        for (int n = 0; n < 48; n++) begin
            if (n % 4 < 2)
                single = far_flow_frame(60, 64 + n, 20000 + n);
            else
                single = colliding_frame(first_flow, 64 + n, 20000 + n);
            // bench self-check: the second flow's install is lost and its compressed frame
            // carries the first flow's GEN, so the block restores it with the wrong header
            if (inject == "alias" && n == 2) begin
                item = far_frame(single, 1, FAULT_FLIP, 0);
                far_table.generation[frame_index(single)]--;
            end else begin
                item = far_frame(single, 1, FAULT_NONE, 0);
            end
            // RESTART is set when a segment is queued, so keep at most one frame ahead of the line
            while (generator_queue[1].size() > 20)
                @(posedge clk_car_out[1]) #1;
        end
        generator_flush();
        wait_core(4000);
        drain(40000);
        snapshot();
        read_register(REG_RX_RESTARTS, data);
        $display("restart: RX_RESTARTS %0d after the falls", data - restarts_before);
        if (data - restarts_before != 1)
            fail($sformatf("restart: RX_RESTARTS counts %0d for one far-end restart with two falls",
                           data - restarts_before));
        read_register(REG_RX_DROPPED, data);
        $display("restart: RX_DROPPED %0d after the falls", data - dropped_before);
        if (data != dropped_before)
            fail($sformatf("restart: %0d heads dropped after the window", data - dropped_before));
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart");
    endtask

    // =======================================================================
    // Restart hold and TIMEOUT below the floor of MIN_CODE
    // =======================================================================

    // Core cycles from a lone idle on car0 to the release that follows once car0 goes
    // inactive. Car0's idle carries the missing number, so only the end of its activity
    // lets the resequencer skip that number and release the next one, whole on car1.
    task automatic activity_length(input int min_code, input int timeout, input int stamp, output longint length);
        int        used_before;
        int        missing;
        longint    start;
        longint    waited;
        bytes_t    data;
        frame_item item;

        used_before = timeout_effective();
        write_setting(REG_MIN_CODE, min_code);
        write_setting(REG_TIMEOUT, timeout);

        // every carrier silent and inactive
        generator_keepalive = 0;
        wait_core((used_before > timeout_effective() ? used_before : timeout_effective()) + 400);

        missing = far_seq;
        far_seq = seq_add(far_seq, 1);
        generator_push(0, 1, header_word(missing, 0, 0, KIND_IDLE, 0, 0), 0);
        data = far_flow_frame(70, 64, stamp);
        data[12] = 8'h08;
        data[13] = 8'h00;
        item = far_frame(data, 1, FAULT_NONE, 0);

        start  = -1;
        length = -1;
        waited = 0;
        while (length < 0 && waited < timeout_effective() + 4000) begin
            @(posedge clk_core) #1;
            waited++;
            if (start < 0 && rx_valid[0] && rx_sof[0])
                start = core_cycle;
            if (start >= 0 && m_axis_tvalid)
                length = core_cycle - start;
        end
        if (length < 0)
            fail($sformatf("restart_floor: no release after the idle on car0 at MIN_CODE %0d, TIMEOUT %0d", min_code,
                           timeout));
    endtask

    task automatic test_restart_floor();
        bytes_t      single;
        bytes_t      first_flow;
        frame_item   item;
        logic [31:0] data;
        logic [31:0] restarts_before;
        logic [31:0] dropped_before;
        int          timeout_low;
        int          used;
        longint      length;
        longint      latency;
        int          settings [$];

        set_delays(0, 0, 0, 0);
        wait_car(400);
        far_traffic(20, 4, 64, 100);
        generator_flush();
        wait_core(2000);

        // below the floor of MIN_CODE 16, once the window of the near-end reset has ended
        timeout_low = 100;
        void'($value$plusargs("floor_timeout=%d", timeout_low));
        write_setting(REG_TIMEOUT, timeout_low);
        used = timeout_effective();
        $display("restart_floor: MIN_CODE %0d, TIMEOUT %0d, in use %0d", min_code_effective(), timeout_low, used);

        // far-end restart, car1 alone at MIN_CODE and falling twice in the window
        for (int k = 0; k < 4; k++)
            generator_pace[k] = k == 1 ? min_code_effective() : 0;
        wait_car(300);
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);
        read_register(REG_RX_DROPPED, dropped_before);
        far_restart();
        while (!(rx_word[1].valid && rx_word[1].sof && rx_word[1].data[15]))
            @(posedge clk_car_out[1]) #1;
        generator_pace[1] = 0;
        wait_core(2 * used);
        generator_pace[1] = min_code_effective();
        wait_car(64);
        generator_pace[1] = 0;
        wait_core(2 * used);
        generator_pace[1] = min_code_effective();
        $display("%0d ns: restart_floor: car1 up again, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);

        // Two flows on one index across the end of the window. Car1 stays at MIN_CODE, so
        // flagged heads lie a segment time apart and the hold lives on its renewal.
        first_flow = far_flow_frame(60, 64, 20000);
        for (int n = 0; n < 8; n++) begin
            if (n % 4 < 2)
                single = far_flow_frame(60, 64 + n, 20000 + n);
            else
                single = colliding_frame(first_flow, 64 + n, 20000 + n);
            item = far_frame(single, 1, FAULT_NONE, 0);
            while (generator_queue[1].size() > 4)
                @(posedge clk_car_out[1]) #1;
        end
        generator_flush();
        wait_core(4000);
        drain(40000);
        snapshot();
        read_register(REG_RX_RESTARTS, data);
        $display("restart_floor: RX_RESTARTS %0d after the falls", data - restarts_before);
        if (data - restarts_before != 1)
            fail($sformatf("restart_floor: RX_RESTARTS counts %0d for one far-end restart at TIMEOUT %0d",
                           data - restarts_before, timeout_low));
        read_register(REG_RX_DROPPED, data);
        $display("restart_floor: RX_DROPPED %0d after the falls", data - dropped_before);
        if (data != dropped_before)
            fail($sformatf("restart_floor: %0d heads dropped after the window", data - dropped_before));
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        wait_car(300);

        // Activity count at TIMEOUT below and above the floor of each MIN_CODE. The first
        // setting is above its floor and gives the fixed latency to m_axis, which every
        // other setting must repeat to the cycle.
        settings = '{16, 1140, 1, 3000, 1, 5999, 16, 300, 16, 935, 16, 1001, 255, 65, 255, 841, 255, 843, 2, 2000,
                     5, 1291, 7, 1141, 8, 1095, 32, 855};
        for (int i = 0; i < settings.size(); i += 2) begin
            activity_length(settings[i], settings[i + 1], 30000 + i, length);
            used = timeout_effective();
            if (i == 0) begin
                latency = length - used;
                if (latency < 1 || latency > 200)
                    fail($sformatf("restart_floor: release %0d cycles after the idle at TIMEOUT %0d", length, used));
            end
            $display("restart_floor: MIN_CODE %0d, TIMEOUT %0d: carrier active for %0d cycles, expected %0d",
                     settings[i], settings[i + 1], length - latency, used);
            if (length - latency != used)
                fail($sformatf("restart_floor: MIN_CODE %0d, TIMEOUT %0d used as %0d, expected %0d", settings[i],
                               settings[i + 1], length - latency, used));
        end
        write_setting(REG_MIN_CODE, 16);
        write_setting(REG_TIMEOUT, 1140);
        generator_keepalive = 1;
        wait_core(2000);
        drain(40000);
        report_frames("restart_floor");
    endtask

    // =======================================================================
    // Restart hold across long gaps between flagged heads (design review rows
    // 19, 20 and 24): one far-end restart must be detected once
    // =======================================================================

    // A far-end frame on carrier k whose segments are cut one at a time, each when the
    // carrier's line holds at most one word, as late binding cuts them at the far end.
    // RESTART is set when a segment is queued, so each segment carries the window as it
    // stood at its own cut; far_frame queues all of a frame's segments at once.
    task automatic far_frame_paced(input bytes_t data, input int k, output frame_item item);
        bytes_t carried;
        bytes_t piece;
        int     kind;
        int     ident;
        int     offset;
        int     size;
        int     index;
        int     generation;
        longint first_cut;

        item      = new_frame(data);
        kind      = far_table.encode(data, carried, ident);
        offset    = 0;
        first_cut = core_cycle;
        while (offset < carried.size()) begin
            while (generator_queue[k].size() > 1)
                @(posedge clk_car_out[k]) #1;
            if (offset == 0)
                first_cut = core_cycle;
            size  = segment_size(generator_pace[k]);
            piece = frame_slice(carried, offset, size);
            if (trace)
                $display("%0d ns: far segment %0d on car%0d cut, restart %0d", $time, far_seq, k, far_restart_now());
            void'(far_segment(k, far_seq, offset == 0, offset + size >= carried.size(), kind, piece, FAULT_NONE));
            far_seq = seq_add(far_seq, 1);
            offset += size;
        end
        if (kind != KIND_PLAIN) begin
            index      = ident & 16'h1FF;
            generation = (ident >> 9) & 7;
            if (kind == KIND_INSTALL)
                far_risk[index] = first_cut >= far_lossy_until ? -1 : generation;
            else if (far_risk[index] == -2 || far_risk[index] == generation)
                item.may_drop = 1;
        end
        item.may_drop |= first_cut < far_lossy_until;
        item.kind  = kind;
        item.ident = ident;
        scoreboard_push(item);
    endtask

    // a plain frame of the given length, carried unchanged
    function automatic bytes_t far_plain_frame(input int flow, input int length, input int stamp);
        bytes_t data;
        data = far_flow_frame(flow, length, stamp);
        data[12] = 8'h08;
        data[13] = 8'h00;
        return data;
    endfunction

    // traffic at code 255, then the far end's carriers at the given codes (0 down), and
    // the lines quiet until the carriers that went down are inactive
    task automatic restart_hold_setup(input int c0, input int c1, input int c2, input int c3);
        set_delays(0, 0, 0, 0);
        wait_car(400);
        far_traffic(20, 4, 64, 100);
        generator_flush();
        generator_pace[0] = c0;
        generator_pace[1] = c1;
        generator_pace[2] = c2;
        generator_pace[3] = c3;
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);
    endtask

    // the near end must count the one far-end restart once
    task automatic restart_count_check(input string name, input logic [31:0] restarts_before,
                                       input logic [31:0] dropped_before);
        logic [31:0] data;
        snapshot();
        read_register(REG_RX_DROPPED, data);
        $display("%s: RX_DROPPED %0d after the restart", name, data - dropped_before);
        read_register(REG_RX_CTX_MISS, data);
        $display("%s: RX_CTX_MISS %0d", name, data);
        read_register(REG_RX_RESTARTS, data);
        $display("%s: RX_RESTARTS %0d for one far-end restart", name, data - restarts_before);
        if (data - restarts_before != 1)
            fail($sformatf("%s: the near end detected %0d restarts (RX_RESTARTS) where the far end sent one",
                           name, data - restarts_before));
    endtask

    // Row 19. Near end at the defaults (U = 1,140), far end at MIN_CODE 2 (its U = 2,824,
    // window 5,656 core cycles) with one carrier at code 2: its segments of 16 bytes end
    // every 2,552 core cycles, above 2 x U = 2,280 at the near end. The bench's far end is
    // the generator; its MIN_CODE sets only its window's length and which carriers count
    // as up, and car1 keeps the code-2 segment size of the generator's pace.
    task automatic test_restart_far_code();
        frame_item   item;
        logic [31:0] restarts_before;
        logic [31:0] dropped_before;

        restart_hold_setup(0, 2, 0, 0);
        far_min_code = 2;
        $display("restart_far_code: near end MIN_CODE %0d, TIMEOUT %0d, in use %0d; far end MIN_CODE %0d, in use %0d",
                 min_code_effective(), set_timeout, timeout_effective(), far_min_code_effective(),
                 far_timeout_effective());
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);
        read_register(REG_RX_DROPPED, dropped_before);

        // restart between two segments, then an install and a compressed frame of one flow,
        // cut one segment at a time on car1 at code 2
        while (generator_queue[1].size() > 0)
            @(posedge clk_car_out[1]) #1;
        far_restart();
        $display("%0d ns: restart_far_code: far-end restart, window of %0d core cycles", $time,
                 far_restart_until - core_cycle);
        far_frame_paced(far_flow_frame(80, 64, 40000), 1, item);
        far_frame_paced(far_flow_frame(80, 64, 40001), 1, item);
        generator_flush();
        wait_core(2 * timeout_effective() + 2000);
        drain(40000);
        restart_count_check("restart_far_code", restarts_before, dropped_before);
        far_min_code = 0;
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_far_code");
    endtask

    // Row 20. Both ends at the defaults, car0 and car1 at code 255. The window's last
    // flagged segments are cut together just before it ends, 128 bytes on each; car1's
    // code falls to 8 after its header, so its segment takes about 4,080 core cycles
    // (32 words at 8 in 255). The next segment of car0 is cut after the window and
    // carries no RESTART.
    task automatic test_restart_code_drop();
        frame_item   item;
        logic [31:0] restarts_before;
        logic [31:0] dropped_before;
        int          stretched;

        restart_hold_setup(255, 255, 0, 0);
        $display("restart_code_drop: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
                 set_timeout, timeout_effective());
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);
        read_register(REG_RX_DROPPED, dropped_before);

        far_restart();
        // flows installed on car0 in the window, past the losses that a restart allows
        wait_core(1700);
        for (int n = 0; n < 4; n++)
            item = far_frame(far_flow_frame(90 + n, 64, 41000 + n), 0, FAULT_NONE, 0);
        while (generator_queue[0].size() > 0 || generator_queue[1].size() > 0 || far_restart_until - core_cycle > 24)
            @(posedge clk_car_out[1]) #1;
        item = far_frame(far_plain_frame(98, 128, 41100), 0, FAULT_NONE, 0);
        stretched = far_seq;
        item = far_frame(far_plain_frame(99, 128, 41101), 1, FAULT_NONE, 0);
        while (generator_queue[1].size() > 32)
            @(posedge clk_car_out[1]) #1;
        generator_pace[1] = 8;
        $display("%0d ns: restart_code_drop: car1 falls from 255 to 8 after the header of segment %0d, window open for %0d more core cycles",
                 $time, stretched, far_restart_until - core_cycle);
        while (far_restart_now())
            @(posedge clk_car_out[0]) #1;
        item = far_frame(far_flow_frame(90, 64, 41200), 0, FAULT_NONE, 0);
        while (generator_queue[1].size() > 0)
            @(posedge clk_car_out[1]) #1;
        $display("%0d ns: restart_code_drop: segment %0d sent whole at code 8", $time, stretched);

        // car1 back at 255, in warm-up for TIMEOUT's use, then traffic on both
        generator_pace[1] = 255;
        wait_core(timeout_effective());
        far_traffic(24, 4, 64, 41300);
        generator_flush();
        wait_core(4000);
        drain(40000);
        restart_count_check("restart_code_drop", restarts_before, dropped_before);
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_code_drop");
    endtask

    // Row 24. Both ends at the defaults, car1 alone up at code 255. Past the hold's first
    // TIMEOUT a frame of four segments of 128 bytes is cut, all inside the window, and
    // m_axis is held not ready from its first beat for 2 x U + 400 core cycles.
    task automatic test_restart_stall();
        frame_item   item;
        logic [31:0] restarts_before;
        logic [31:0] dropped_before;
        int          stall;

        restart_hold_setup(0, 255, 0, 0);
        stall = 2 * timeout_effective() + 400;
        $display("restart_stall: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, m_axis stall %0d core cycles",
                 min_code_effective(), set_timeout, timeout_effective(), stall);
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);
        read_register(REG_RX_DROPPED, dropped_before);

        far_restart();
        wait_core(timeout_effective() + 560);
        item = far_frame(far_plain_frame(95, 512, 42000), 1, FAULT_NONE, 0);
        while (!m_axis_tvalid)
            @(posedge clk_core) #1;
        sink_ready_percent = 0;
        $display("%0d ns: restart_stall: m_axis held not ready, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);
        wait_core(stall);
        sink_ready_percent = 100;
        $display("%0d ns: restart_stall: m_axis ready again", $time);
        generator_flush();
        wait_core(2 * timeout_effective());
        far_traffic(24, 4, 64, 42100);
        generator_flush();
        wait_core(4000);
        drain(40000);
        restart_count_check("restart_stall", restarts_before, dropped_before);
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_stall");
    endtask

    // =======================================================================
    // Three far-end restarts in turn, each detected
    // =======================================================================

    // far-end frames of 64 bytes dealt over the carriers until the given core cycle
    task automatic far_traffic_until(input longint stop_cycle, input int flows, input int stamp);
        frame_item item;
        int        n;

        n = 0;
        while (core_cycle < stop_cycle) begin
            item = far_frame(far_flow_frame(n % flows, 64, stamp + n), -1, FAULT_NONE, 0);
            n++;
            while (generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
                   + generator_queue[3].size() > 64)
                @(posedge clk_car_out[0]) #1;
        end
    endtask

    task automatic restart_again_count(input int restart, input logic [31:0] restarts_before);
        logic [31:0] data;
        snapshot();
        read_register(REG_RX_RESTARTS, data);
        $display("%0d ns: restart_again: RX_RESTARTS %0d after far-end restart %0d", $time, data - restarts_before,
                 restart);
    endtask

    // Both ends at the defaults, car0 and car1 at code 255. Plain segments keep arriving
    // from the first restart until well after its hold ends, and the second restart
    // follows them within a few hundred core cycles. Its frames go on car1 alone, so the
    // last release of its window is a flagged segment on car1. Car1 then falls to 0 and
    // fetches no further head, while car0 stays active with idle segments. The third
    // restart comes 3 x U + 600 core cycles after the second window ends.
    task automatic test_restart_again();
        frame_item   item;
        logic [31:0] restarts_before;
        logic [31:0] data;

        restart_hold_setup(255, 255, 0, 0);
        $display("restart_again: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
                 set_timeout, timeout_effective());
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);

        // first restart, plain traffic on to 5 x U after it
        far_restart();
        $display("%0d ns: restart_again: far-end restart 1", $time);
        far_traffic_until(core_cycle + 5 * timeout_effective(), 4, 43000);
        generator_flush();
        $display("%0d ns: restart_again: traffic stops", $time);
        wait_core(300);
        restart_again_count(1, restarts_before);

        // second restart, its frames on car1
        far_restart();
        $display("%0d ns: restart_again: far-end restart 2", $time);
        wait_core(1700);
        for (int n = 0; n < 4; n++)
            item = far_frame(far_flow_frame(90 + n, 64, 44000 + n), 1, FAULT_NONE, 0);
        while (generator_queue[1].size() > 0)
            @(posedge clk_car_out[1]) #1;
        generator_pace[1] = 0;
        $display("%0d ns: restart_again: car1 falls to 0 after its last segment, window open for %0d more core cycles",
                 $time, far_restart_until - core_cycle);
        while (far_restart_now())
            @(posedge clk_core) #1;
        wait_core(3 * timeout_effective() + 600);
        restart_again_count(2, restarts_before);

        // third restart, its frames on car0
        far_restart();
        $display("%0d ns: restart_again: far-end restart 3", $time);
        wait_core(1700);
        for (int n = 0; n < 4; n++)
            item = far_frame(far_flow_frame(90 + n, 64, 45000 + n), 0, FAULT_NONE, 0);
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);
        restart_again_count(3, restarts_before);

        snapshot();
        read_register(REG_RX_RESTARTS, data);
        if (data - restarts_before != 3)
            fail($sformatf("restart_again: the near end detected %0d restarts (RX_RESTARTS) where the far end sent three",
                           data - restarts_before));
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_again");
    endtask

    // =======================================================================
    // Old segments of a slow carrier in the hold's first part
    // =======================================================================

    // Both ends at the defaults, car0 480 core cycles behind car1. A first restart sends
    // four frames, so the numbering is small again. Once its hold has ended, four
    // unflagged frames (numbers 4 to 7) go on car0 and the far end restarts at once, with
    // its new frames on car1. The old segments arrive in the second hold's first part and
    // must be dropped there. Because they look later than E, a first part that ends early
    // lets car0's old segments be released in place of the new ones of the same numbers.
    task automatic test_restart_old();
        frame_item   item;
        frame_item   fresh[$];
        logic [31:0] restarts_before;
        logic [31:0] dropped_before;
        logic [31:0] data;
        int          lost;

        restart_hold_setup(255, 255, 0, 0);
        set_delays(120, 0, 0, 0);
        wait_car(400);
        $display("restart_old: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car0 delayed 120 clk_car cycles",
                 min_code_effective(), set_timeout, timeout_effective());
        snapshot();
        read_register(REG_RX_RESTARTS, restarts_before);

        // first restart, a short burst on car1
        far_restart();
        $display("%0d ns: restart_old: far-end restart 1", $time);
        for (int n = 0; n < 4; n++)
            item = far_frame(far_plain_frame(100 + n, 64, 46000 + n), 1, FAULT_NONE, 0);
        while (far_restart_now())
            @(posedge clk_core) #1;
        wait_core(2 * timeout_effective() + 1000);
        snapshot();
        read_register(REG_RX_DROPPED, dropped_before);

        // unflagged frames on car0, then the second restart
        for (int n = 0; n < 4; n++) begin
            item = far_frame(far_plain_frame(104 + n, 64, 46100 + n), 0, FAULT_NONE, 0);
            item.may_drop = 1;
        end
        far_restart();
        $display("%0d ns: restart_old: far-end restart 2, old numbers 4 to 7 on car0", $time);
        for (int n = 0; n < 2; n++) begin
            item = far_frame(far_plain_frame(108 + n, 64, 46200 + n), 1, FAULT_NONE, 0);
            fresh.push_back(item);
        end

        // the rest of the new numbering once the old heads are at car0
        wait_core(700);
        for (int n = 2; n < 10; n++) begin
            item = far_frame(far_plain_frame(108 + n, 64, 46200 + n), 1, FAULT_NONE, 0);
            fresh.push_back(item);
        end
        while (core_cycle < far_lossy_until + 100)
            @(posedge clk_core) #1;
        for (int n = 10; n < 18; n++) begin
            item = far_frame(far_plain_frame(108 + n % 4, 64, 46200 + n), -1, FAULT_NONE, 0);
            fresh.push_back(item);
        end
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);

        // every new frame out
        lost = 0;
        foreach (fresh[i])
            if (!fresh[i].delivered) begin
                lost++;
                fail($sformatf("restart_old: frame %0d of the second restart (number %0d) not delivered",
                               fresh[i].uid, i));
            end
        snapshot();
        read_register(REG_RX_DROPPED, data);
        $display("restart_old: RX_DROPPED %0d in the second hold, %0d new frames lost", data - dropped_before, lost);
        read_register(REG_RX_RESTARTS, data);
        $display("restart_old: RX_RESTARTS %0d for two far-end restarts", data - restarts_before);
        if (data - restarts_before != 2)
            fail($sformatf("restart_old: the near end detected %0d restarts (RX_RESTARTS) where the far end sent two",
                           data - restarts_before));
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_old");
    endtask

    // =======================================================================
    // Receive counters around a restart
    // =======================================================================

    typedef struct {
        logic [31:0] skipped;
        logic [31:0] dropped;
        logic [31:0] bad;
        logic [31:0] context_miss;
        logic [31:0] restarts;
    } rx_counts_t;

    task automatic read_rx_counts(output rx_counts_t counts);
        snapshot();
        read_register(REG_RX_SKIPPED, counts.skipped);
        read_register(REG_RX_DROPPED, counts.dropped);
        read_register(REG_RX_BAD, counts.bad);
        read_register(REG_RX_CTX_MISS, counts.context_miss);
        read_register(REG_RX_RESTARTS, counts.restarts);
    endtask

    // a counter's rise against the count that the far end's traffic gives
    function automatic void rise_expect(input string name, input string counter, input logic [31:0] value_before,
                                        input logic [31:0] value_after, input int wanted);
        $display("%s: %s rose by %0d, expected %0d", name, counter, value_after - value_before, wanted);
        if (value_after - value_before != wanted)
            fail($sformatf("%s: %s rose by %0d, expected %0d", name, counter, value_after - value_before, wanted));
    endfunction

    task automatic wait_frames_out(input int count, input longint limit);
        longint start;
        start = core_cycle;
        while (frames_out < count && core_cycle - start < limit)
            @(posedge clk_core) #1;
        if (frames_out < count)
            fail($sformatf("%0d of %0d frames out on m_axis after %0d core cycles", frames_out, count, limit));
    endtask

    // =======================================================================
    // Second far-end restart inside an m_axis stall (design review row 36)
    // =======================================================================

    // Both ends at the defaults, car1 alone up at 255. The first restart installs flows 110 to
    // 114 with GEN 1 and cuts a frame of 512 bytes in its window, and m_axis is held from that
    // frame's first beat. A plain frame is cut after the window, and 400 cycles later the far
    // end restarts again and installs five flows on the same indexes, again with GEN 1. The
    // fifth install is lost on the air. The stall ends 2,000 cycles into the second window,
    // and the compressed frames of the second flows follow for about 3 x U.
    task automatic test_restart_second();
        frame_item  item;
        bytes_t     first_flows [5];
        bytes_t     second_flows [5];
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        int         out_before;
        int         missed;
        longint     stall_start;
        longint     second_restart;

        restart_hold_setup(0, 255, 0, 0);
        $display("restart_second: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
                 set_timeout, timeout_effective());
        read_rx_counts(counts_before);

        // first restart
        far_restart();
        wait_core(1700);
        out_before = frames_out;
        for (int n = 0; n < 5; n++) begin
            first_flows[n] = far_flow_frame(110 + n, 64, 47000 + n);
            item = far_frame(first_flows[n], 1, FAULT_NONE, 0);
            $display("restart_second: flow %0d on index %0d", 110 + n, frame_index(first_flows[n]));
        end
        item = far_frame(far_plain_frame(115, 512, 47010), 1, FAULT_NONE, 0);
        wait_frames_out(out_before + 5, 8000);
        while (!m_axis_tvalid)
            @(posedge clk_core) #1;
        sink_ready_percent = 0;
        stall_start = core_cycle;
        $display("%0d ns: restart_second: m_axis held not ready, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);

        // unflagged frame after the window, then the second restart
        while (far_restart_now())
            @(posedge clk_core) #1;
        wait_core(200);
        item = far_frame(far_plain_frame(116, 64, 47020), 1, FAULT_NONE, 0);
        wait_core(400);
        far_restart();
        second_restart = core_cycle;
        $display("%0d ns: restart_second: far-end restart 2, %0d cycles into the stall", $time,
                 second_restart - stall_start);
        wait_core(1700);
        missed = 0;
        for (int n = 0; n < 5; n++) begin
            second_flows[n] = colliding_frame(first_flows[n], 64, 47100 + n);
            item = far_frame(second_flows[n], 1, n == 4 ? FAULT_FLIP : FAULT_NONE, 0);
        end
        while (core_cycle < second_restart + 2000)
            @(posedge clk_core) #1;
        sink_ready_percent = 100;
        $display("%0d ns: restart_second: m_axis ready again after %0d core cycles", $time, core_cycle - stall_start);

        // compressed frames of the second flows; those of the lost install must miss
        for (int round = 0; round < 8; round++) begin
            for (int n = 0; n < 5; n++) begin
                item = far_frame(colliding_frame(first_flows[n], 64 + round, 47200 + 10 * round + n), 1, FAULT_NONE, 0);
                if (item.kind != KIND_COMPRESSED)
                    fail($sformatf("restart_second: frame %0d of the second flows not compressed", item.uid));
                if (n == 4)
                    missed++;
            end
            wait_core(500);
        end
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);

        read_rx_counts(counts_after);
        rise_expect("restart_second", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 2);
        rise_expect("restart_second", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, missed);
        rise_expect("restart_second", "RX_BAD", counts_before.bad, counts_after.bad, 1);
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_second");
    endtask

    // =======================================================================
    // Register reset in a restart hold (design review row 38)
    // =======================================================================

    // Both ends at TIMEOUT 4,000 (window 8,008 core cycles), car0 and car1 at 255. Flows 120 to
    // 123 install in the window. With 3,000 cycles of the window left, in the hold's second
    // part, both carriers fade, and the register domain is reset 100 cycles later. The carriers
    // come back 3,000 cycles into the fade, inside the frozen window. TIMEOUT is written again
    // once STATUS shows that the hold has ended.
    task automatic test_restart_cfg_reset();
        frame_item   item;
        rx_counts_t  counts_before;
        rx_counts_t  counts_after;
        logic [31:0] status;
        longint      fade;
        longint      waited;

        write_setting(REG_TIMEOUT, 4000);
        restart_hold_setup(255, 255, 0, 0);
        $display("restart_cfg_reset: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
                 set_timeout, timeout_effective());
        read_rx_counts(counts_before);

        far_restart();
        wait_core(1700);
        for (int n = 0; n < 4; n++)
            item = far_frame(far_flow_frame(120 + n, 64, 48000 + n), -1, FAULT_NONE, 0);
        generator_flush();
        while (far_restart_until - core_cycle > 3000)
            @(posedge clk_core) #1;

        // fade of every carrier, register reset in it
        generator_pace[0] = 0;
        generator_pace[1] = 0;
        fade = core_cycle;
        $display("%0d ns: restart_cfg_reset: both carriers fade, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);
        wait_core(100);
        pulse_rst_cfg_n(0);
        $display("%0d ns: restart_cfg_reset: register reset, TIMEOUT %0d, in use %0d", $time, set_timeout,
                 timeout_effective());
        while (core_cycle < fade + 3000)
            @(posedge clk_core) #1;
        generator_pace[0] = 255;
        generator_pace[1] = 255;
        $display("%0d ns: restart_cfg_reset: carriers back, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);

        // the flows stay known after the window
        while (far_restart_now())
            @(posedge clk_core) #1;
        for (int round = 0; round < 6; round++) begin
            for (int n = 0; n < 4; n++)
                item = far_frame(far_flow_frame(120 + n, 64, 48100 + 10 * round + n), -1, FAULT_NONE, 0);
            wait_core(1000);
        end
        generator_flush();

        // TIMEOUT written again once the hold has ended
        waited = 0;
        read_register(REG_STATUS, status);
        while (status[5] && waited < 40000) begin
            wait_core(500);
            waited += 500;
            read_register(REG_STATUS, status);
        end
        if (status[5])
            fail("restart_cfg_reset: the restart hold never ended");
        write_setting(REG_TIMEOUT, 4000);
        $display("%0d ns: restart_cfg_reset: TIMEOUT 4000 written again, %0d core cycles after the fade", $time,
                 core_cycle - fade);
        far_traffic(24, 4, 64, 48200);
        generator_flush();
        wait_core(4000);
        drain(40000);

        read_rx_counts(counts_after);
        rise_expect("restart_cfg_reset", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 1);
        rise_expect("restart_cfg_reset", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
        rise_expect("restart_cfg_reset", "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
        report_frames("restart_cfg_reset");
    endtask

    // =======================================================================
    // Restart seen late behind an old segment (design review row 42)
    // =======================================================================

    // Both ends at the defaults, car0 and car1 at 255, car0 120 clk_car cycles late. Old number
    // N is lost on car0, whose code then falls to 0, and N+1 starts on car1 and is cut short by
    // the far end's restart: its first flagged idle follows 64 clk_car cycles after N+1's
    // header. N+1 then holds car1's head until the timer skips N. Flows 130 to 133 install in
    // the window, and the install of flow 134 is the first segment cut after it.
    task automatic test_restart_late();
        frame_item  item;
        frame_item  fresh[$];
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        int         lost;

        restart_hold_setup(255, 255, 0, 0);
        set_delays(120, 0, 0, 0);
        wait_car(400);
        far_traffic(8, 4, 64, 49000);
        generator_flush();
        wait_core(2000);
        $display("restart_late: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car0 delayed 120 clk_car cycles",
                 min_code_effective(), set_timeout, timeout_effective());
        read_rx_counts(counts_before);

        // lost old number on car0, the next one cut short on car1
        item = far_frame(far_plain_frame(135, 64, 49100), 0, FAULT_FLIP, 0);
        item = far_frame(far_plain_frame(136, 128, 49101), 1, FAULT_CUT_BY_SOF, 0);
        while (generator_queue[0].size() > 0 || generator_queue[1].size() > 0)
            @(posedge clk_car_out[0]) #1;
        generator_pace[0] = 0;
        far_restart();
        $display("%0d ns: restart_late: far-end restart, car1 alone up", $time);

        wait_core(1700);
        for (int n = 0; n < 4; n++) begin
            item = far_frame(far_flow_frame(130 + n, 64, 49200 + n), 1, FAULT_NONE, 0);
            fresh.push_back(item);
        end
        while (far_restart_now())
            @(posedge clk_core) #1;
        item = far_frame(far_flow_frame(134, 64, 49210), 1, FAULT_NONE, 0);
        fresh.push_back(item);
        $display("%0d ns: restart_late: window closed, install of flow 134 cut", $time);
        for (int round = 0; round < 3; round++)
            for (int n = 0; n < 5; n++) begin
                item = far_frame(far_flow_frame(130 + n, 64, 49300 + 10 * round + n), 1, FAULT_NONE, 0);
                fresh.push_back(item);
            end
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);

        lost = 0;
        foreach (fresh[i])
            if (!fresh[i].delivered) begin
                lost++;
                fail($sformatf("restart_late: frame %0d of the new numbering (kind %0d) not delivered", fresh[i].uid,
                               fresh[i].kind));
            end
        read_rx_counts(counts_after);
        $display("restart_late: %0d of %0d frames of the new numbering lost", lost, fresh.size());
        rise_expect("restart_late", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 1);
        rise_expect("restart_late", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
        rise_expect("restart_late", "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
        generator_pace[0] = 255;
        set_delays(0, 0, 0, 0);
        report_frames("restart_late");
    endtask

    // =======================================================================
    // Skip in the cycle of a drop (design review row 43)
    // =======================================================================

    // Both ends at the defaults, car0 and car1 at 255, no restart. M, a plain segment of 128
    // bytes, is cut for car1, whose code falls to 64 before its header, and N-1 for car0. Car0's
    // next keep-alive is an idle that carries N, and N is cut for car0 after it. Car1's code
    // then falls to 8, which stretches M to about 2,400 core cycles, and car0 falls to 0 once N
    // is out, so car0 is inactive well before M ends. Car1 comes back to 255 after M, and its
    // first header is an idle that carries N+1.
    task automatic test_skip_in_drop();
        frame_item  item;
        frame_item  queued_item;
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        longint     last_header;
        int         number;

        restart_hold_setup(255, 255, 0, 0);
        $display("skip_in_drop: MIN_CODE %0d, TIMEOUT %0d, in use %0d", min_code_effective(), set_timeout,
                 timeout_effective());
        read_rx_counts(counts_before);

        item = far_frame(far_plain_frame(150, 128, 50000), 1, FAULT_NONE, 0);
        generator_pace[1] = 64;
        item = far_frame(far_plain_frame(151, 64, 50001), 0, FAULT_NONE, 0);
        while (generator_queue[0].size() > 0)
            @(posedge clk_car_out[0]) #1;
        last_header = generator_last_header[0];
        while (generator_last_header[0] == last_header)
            @(posedge clk_car_out[0]) #1;
        number = far_seq;
        queued_item = far_frame(far_plain_frame(152, 64, 50002), 0, FAULT_NONE, 0);
        generator_pace[1] = 8;
        $display("%0d ns: skip_in_drop: idle carrying %0d sent on car0, and segment %0d behind it", $time, number,
                 number);
        while (generator_queue[0].size() > 0)
            @(posedge clk_car_out[0]) #1;
        generator_pace[0] = 0;
        while (generator_queue[1].size() > 0)
            @(posedge clk_car_out[1]) #1;
        generator_pace[1] = 255;
        $display("%0d ns: skip_in_drop: car1's stretched segment sent", $time);

        wait_core(2000);
        generator_pace[0] = 255;
        wait_core(timeout_effective());
        far_traffic(16, 4, 64, 50100);
        generator_flush();
        wait_core(4000);
        drain(40000);

        if (!queued_item.delivered)
            fail($sformatf("skip_in_drop: segment %0d, queued on car0 behind the idle that carried it, was lost",
                           number));
        read_rx_counts(counts_after);
        rise_expect("skip_in_drop", "RX_SKIPPED", counts_before.skipped, counts_after.skipped, 0);
        rise_expect("skip_in_drop", "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
        report_frames("skip_in_drop");
    endtask

    // =======================================================================
    // Flagged segment queued behind a stalled release
    // =======================================================================

    // Both ends at the defaults, car0 and car1 at 255. A first restart sends four frames on car1,
    // so the numbering is small again, and its hold runs out. Old number 4 is then cut for car0,
    // a plain segment of 128 bytes, and car0's code falls to 20 after its header, so that the
    // segment ends about 1,650 core cycles later, and comes back to 255 after it. The far end
    // restarts at once. Flows 160 to 163 install on car1 after 1,700 cycles and take numbers 0
    // to 3, and behind the old segment car0 queues a flagged idle and a flagged plain frame,
    // which takes number 4 again. The near end releases the old segment as number 4 after the
    // hold's first part, and m_axis is held from its first beat for 3 x U + 400 core cycles.
    // With +queued=idle car0 queues only flagged idles, and the next number goes on car1 after
    // the stall.
    task automatic test_restart_queued();
        frame_item  item;
        frame_item  old_item;
        frame_item  fresh[$];
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        string      queued;
        int         out_before;
        int         old_number;
        int         stall;
        int         lost;

        if (!$value$plusargs("queued=%s", queued))
            queued = "frame";
        restart_hold_setup(255, 255, 0, 0);
        stall = 3 * timeout_effective() + 400;
        $display("restart_queued: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, m_axis stall %0d core cycles, %s queued",
                 min_code_effective(), set_timeout, timeout_effective(), stall, queued);
        read_rx_counts(counts_before);

        // first restart, a short burst on car1
        far_restart();
        for (int n = 0; n < 4; n++)
            item = far_frame(far_plain_frame(165 + n, 64, 51000 + n), 1, FAULT_NONE, 0);
        while (far_restart_now())
            @(posedge clk_core) #1;
        wait_core(2 * timeout_effective() + 1000);

        // old number 4 on car0, stretched, then the second restart
        old_number = far_seq;
        old_item = new_frame(far_plain_frame(164, 128, 51010));
        old_item.kind = KIND_PLAIN;
        void'(far_segment(0, old_number, 1, 1, KIND_PLAIN, old_item.data, FAULT_NONE));
        far_seq = seq_add(far_seq, 1);
        while (generator_queue[0].size() > 32)
            @(posedge clk_car_out[0]) #1;
        generator_pace[0] = 20;
        far_restart();
        $display("%0d ns: restart_queued: far-end restart 2, old number %0d on car0 at code 20", $time, old_number);

        // new numbering on car1, and on car0 behind the old segment
        wait_core(1700);
        while (generator_queue[0].size() > 0)
            @(posedge clk_car_out[0]) #1;
        generator_pace[0] = 255;
        out_before = frames_out;
        for (int n = 0; n < 4; n++) begin
            item = far_frame(far_flow_frame(160 + n, 64, 51100 + n), 1, FAULT_NONE, 0);
            fresh.push_back(item);
        end
        // The new frame that takes the old segment's number is dropped as behind.
        old_item.may_drop = 1;
        scoreboard_push(old_item);
        if (queued != "idle") begin
            item = far_frame(far_plain_frame(169, 64, 51200), 0, FAULT_NONE, 0);
            item.may_drop = 1;
        end

        wait_frames_out(out_before + 4, 8000);
        while (!m_axis_tvalid)
            @(posedge clk_core) #1;
        sink_ready_percent = 0;
        $display("%0d ns: restart_queued: m_axis held not ready, window open for %0d more core cycles", $time,
                 far_restart_until - core_cycle);
        wait_core(stall);
        sink_ready_percent = 100;
        $display("%0d ns: restart_queued: m_axis ready again", $time);

        // compressed frames of the new flows after the window
        while (far_restart_now())
            @(posedge clk_core) #1;
        if (queued == "idle") begin
            item = far_frame(far_plain_frame(169, 64, 51200), 1, FAULT_NONE, 0);
            item.may_drop = 1;
        end
        for (int round = 0; round < 3; round++)
            for (int n = 0; n < 4; n++) begin
                item = far_frame(far_flow_frame(160 + n, 64, 51300 + 10 * round + n), -1, FAULT_NONE, 0);
                fresh.push_back(item);
            end
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);

        lost = 0;
        foreach (fresh[i])
            if (!fresh[i].delivered) begin
                lost++;
                fail($sformatf("restart_queued: frame %0d of the second restart (kind %0d) not delivered", fresh[i].uid,
                               fresh[i].kind));
            end
        read_rx_counts(counts_after);
        $display("restart_queued: old frame delivered %0d, %0d frames of the second restart lost", old_item.delivered,
                 lost);
        rise_expect("restart_queued", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 2);
        rise_expect("restart_queued", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);
        report_frames("restart_queued");
    endtask

    // =======================================================================
    // Flagged segment abandoned at code 0 (design review row 35)
    // =======================================================================

    // Both ends at the defaults. Car1 alone up first, so the far end's window is frozen while
    // car1 is down, then car0 and car1 up, so the window runs out while car1 is down. Each
    // far-end restart installs four flows. Then a plain segment of 128 bytes is cut for car1,
    // whose code falls to 0 after the header and eight words, and the compressed frames of
    // the flows follow the window. +abandon_timeout sets TIMEOUT at both ends and
    // +abandon_down car1's time at code 0 (3 x U by default).
    task automatic test_restart_abandon();
        frame_item  item;
        frame_item  abandoned;
        frame_item  fresh[$];
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        int         timeout;
        int         down;
        int         skips;
        int         lost;

        if ($value$plusargs("abandon_timeout=%d", timeout))
            write_setting(REG_TIMEOUT, timeout);
        restart_hold_setup(0, 255, 0, 0);
        if (!$value$plusargs("abandon_down=%d", down))
            down = 3 * timeout_effective();
        $display("restart_abandon: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car1 down for %0d core cycles",
                 min_code_effective(), set_timeout, timeout_effective(), down);

        for (int phase = 0; phase < 2; phase++) begin
            read_rx_counts(counts_before);
            far_restart();
            $display("%0d ns: restart_abandon: far-end restart, %0s", $time,
                     phase == 0 ? "car1 alone up" : "car0 and car1 up");
            wait_core(1700);
            for (int n = 0; n < 4; n++)
                item = far_frame(far_flow_frame(170 + 4 * phase + n, 64, 52000 + 1000 * phase + n), -1, FAULT_NONE, 0);

            // abandoned segment
            while (generator_queue[1].size() > 0)
                @(posedge clk_car_out[1]) #1;
            abandoned = far_frame(far_plain_frame(178, 128, 52100 + 1000 * phase), 1, FAULT_NONE, 0);
            abandoned.may_drop = 1;
            while (generator_queue[1].size() > 33 - 9)
                @(posedge clk_car_out[1]) #1;
            // bench self-check: the code stays up and the segment arrives whole
            if (inject != "abandon") begin
                generator_pace[1]  = 0;
                generator_queue[1] = {};
            end
            $display("%0d ns: restart_abandon: car1 falls to 0 in mid-segment, window open for %0d more core cycles",
                     $time, far_restart_until - core_cycle);
            wait_core(down);
            generator_pace[1] = 255;
            $display("%0d ns: restart_abandon: car1 back, window open for %0d more core cycles", $time,
                     far_restart_until - core_cycle);

            // The deframer ends the segment 1,280 core cycles after its last word, or at car1's
            // next header. If car1 turns inactive before that while car0 is up, rule 3a skips
            // the number on car0's later idle, and the truncated head is then dropped as behind.
            skips = phase == 1 && timeout_effective() < (down < 1280 ? down : 1280);

            while (far_restart_now())
                @(posedge clk_core) #1;
            fresh = {};
            for (int round = 0; round < 3; round++)
                for (int n = 0; n < 4; n++) begin
                    item = far_frame(far_flow_frame(170 + 4 * phase + n, 64, 52200 + 1000 * phase + 10 * round + n),
                                     -1, FAULT_NONE, 0);
                    fresh.push_back(item);
                end
            generator_flush();
            wait_core(2 * timeout_effective() + 1000);
            drain(40000);

            lost = 0;
            foreach (fresh[i])
                if (!fresh[i].delivered) begin
                    lost++;
                    fail($sformatf("restart_abandon: frame %0d after the window not delivered", fresh[i].uid));
                end
            read_rx_counts(counts_after);
            $display("restart_abandon: phase %0d, %0d frames after the window lost", phase, lost);
            rise_expect("restart_abandon", "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 1);
            rise_expect("restart_abandon", "RX_BAD", counts_before.bad, counts_after.bad, 1);
            rise_expect("restart_abandon", "RX_SKIPPED", counts_before.skipped, counts_after.skipped, skips);
            rise_expect("restart_abandon", "RX_DROPPED", counts_before.dropped, counts_after.dropped, skips);
            rise_expect("restart_abandon", "RX_CTX_MISS", counts_before.context_miss, counts_after.context_miss, 0);

            // second phase with car0 up as well
            generator_pace[0] = 255;
            wait_core(timeout_effective() + 1000);
        end
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_abandon");
    endtask

    // =======================================================================
    // Second far-end restart inside a stall that overflows the buffer
    // =======================================================================

    // Far-end core reset. The sweep's idles carry RESTART clear, so each carrier gets one
    // ahead of the window and marks the window. The sweep's 512 cycles are left out, so that
    // two windows can lie closer together than the skew.
    function automatic void far_core_reset();
        far_restart_until = core_cycle;
        for (int k = 0; k < 4; k++)
            if (line_from_generator[k] && generator_pace[k] > 0)
                generator_push(k, 1, header_word(0, 0, 0, KIND_IDLE, 0, 0), 0);
        far_restart();
    endfunction

    task automatic wait_hold(input bit level, input longint limit, input string name);
        logic [31:0] status;
        longint      start;

        start = core_cycle;
        read_register(REG_STATUS, status);
        while (status[5] != level && core_cycle - start < limit)
            read_register(REG_STATUS, status);
        if (status[5] != level)
            fail($sformatf("%s: STATUS bit 5 (restart hold) still %0d after %0d core cycles", name, status[5], limit));
    endtask

    // Both ends at the defaults, four carriers at 255 without skew, six compressed flows. In
    // each round the far end restarts, m_axis is held from the start of the hold while 60
    // frames of 300 to 1,536 bytes overflow the buffer, the far end restarts again 3,000 to
    // 9,000 cycles after the first restart, and m_axis is released 4,000 to 12,000 cycles
    // after the second. The flows then go on, and a flow whose install of the second
    // numbering was lost is installed again, as the far end's refresh sweep would do.
    task automatic test_restart_stall_second();
        frame_item   item;
        frame_item   installs [int];
        rx_counts_t  counts_before;
        rx_counts_t  counts_middle;
        rx_counts_t  counts_stall;
        rx_counts_t  counts_after;
        int          rounds;
        int          gap;
        int          stall;
        int          reinstalled;
        bit          second_numbering;
        longint      first_restart;
        longint      second_restart;
        longint      stall_end;

        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 6;
        restart_hold_setup(255, 255, 255, 255);
        $display("restart_stall_second: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, %0d rounds",
                 min_code_effective(), set_timeout, timeout_effective(), rounds);

        for (int round = 0; round < rounds; round++) begin
            gap   = 3000 + random_below(5900);
            stall = 4000 + random_below(8001);
            installs.delete();
            second_numbering = 0;
            read_rx_counts(counts_before);

            // first restart behind traffic
            far_traffic(12, 6, 300, 60000 + 1000 * round);
            far_core_reset();
            first_restart = core_cycle;
            scoreboard_lossy();
            wait_hold(1, 4000, "restart_stall_second");
            sink_ready_percent = 0;
            far_lossy_until = 64'h7FFF_FFFF_FFFF;

            // stall, 60 frames, second restart
            fork
                begin
                    for (int n = 0; n < 60; n++) begin
                        item = far_frame(far_flow_frame(random_below(6), 300 + random_below(1237),
                                                        61000 + 1000 * round + n), -1, FAULT_NONE, 0);
                        if (second_numbering && item.kind == KIND_INSTALL)
                            installs[item.ident & 16'h1FF] = item;
                        while (generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
                               + generator_queue[3].size() > 64)
                            @(posedge clk_car_out[0]) #1;
                    end
                end
                begin
                    while (core_cycle < first_restart + gap)
                        @(posedge clk_core) #1;
                    read_rx_counts(counts_middle);
                    far_core_reset();
                    far_lossy_until = 64'h7FFF_FFFF_FFFF;
                    second_restart = core_cycle;
                    second_numbering = 1;
                    while (core_cycle < second_restart + stall)
                        @(posedge clk_core) #1;
                    sink_ready_percent = 100;
                    stall_end = core_cycle;
                    // Frames cut in the first 2,000 cycles after the stall can still meet a full buffer.
                    far_lossy_until = stall_end + 2000;
                end
            join
            generator_flush();
            while (core_cycle < far_lossy_until)
                @(posedge clk_core) #1;
            read_rx_counts(counts_stall);
            $display("%0d ns: restart_stall_second: round %0d, second restart %0d cycles after the first, stall ended %0d cycles after it, RX_BAD +%0d",
                     $time, round, second_restart - first_restart, stall_end - second_restart,
                     counts_stall.bad - counts_before.bad);
            if (counts_stall.bad == counts_before.bad)
                fail($sformatf("restart_stall_second: round %0d, the stall dropped no segment (RX_BAD +0)", round));

            // lost installs made again
            reinstalled = 0;
            foreach (installs[index]) begin
                if (installs[index].delivered) begin
                    far_risk[index] = -1;
                end else begin
                    far_table.valid[index] = 0;
                    reinstalled++;
                end
            end
            for (int n = 0; n < 18; n++) begin
                item = far_frame(far_flow_frame(n % 6, 64 + random_below(237), 62000 + 1000 * round + n), -1,
                                 FAULT_NONE, 0);
                while (generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
                       + generator_queue[3].size() > 64)
                    @(posedge clk_car_out[0]) #1;
            end
            generator_flush();
            wait_core(2000);
            drain(40000);
            read_rx_counts(counts_after);
            $display("restart_stall_second: round %0d, %0d of %0d installs of the second numbering lost and made again",
                     round, reinstalled, installs.size());

            // restart counts and table misses
            $display("restart_stall_second: round %0d, RX_RESTARTS +%0d for the first restart, +%0d for the second, RX_CTX_MISS +%0d after the stall",
                     round, counts_middle.restarts - counts_before.restarts, counts_after.restarts - counts_middle.restarts,
                     counts_after.context_miss - counts_stall.context_miss);
            if (counts_middle.restarts - counts_before.restarts != 1)
                fail($sformatf("restart_stall_second: round %0d, the first far-end restart counted %0d times in RX_RESTARTS, expected once",
                               round, counts_middle.restarts - counts_before.restarts));
            if (counts_after.restarts - counts_middle.restarts != 1)
                fail($sformatf("restart_stall_second: round %0d, the second far-end restart, inside the m_axis stall with segments dropped, counted %0d times in RX_RESTARTS, expected once more",
                               round, counts_after.restarts - counts_middle.restarts));
            if (counts_after.context_miss != counts_stall.context_miss)
                fail($sformatf("restart_stall_second: round %0d, RX_CTX_MISS +%0d for flows installed after the second restart",
                               round, counts_after.context_miss - counts_stall.context_miss));

            wait_hold(0, 40000, "restart_stall_second");
            wait_core(1000);
        end
        report_frames("restart_stall_second");
    endtask

    // =======================================================================
    // Restart window across a carrier reset
    // =======================================================================

    // Carriers looped back with OVERRIDE0 to 3 at 0x1FF, so every effective code stays 255
    // while the carrier domain is in reset. The core domain is reset for 16 to 24 cycles
    // inside the carrier reset, which goes on for 512 + 2 x U + 8 and another 500 to 3,500
    // cycles after it.
    task automatic test_restart_car_reset();
        logic [31:0] restarts;
        longint      released;
        longint      window_end;
        longint      now;
        int          used;
        int          core_length;
        int          car_length;
        int          headers [4];
        int          flagged [4];

        set_delays(0, 0, 0, 0);
        for (int k = 0; k < 4; k++)
            write_setting(REG_OVERRIDE + 4 * k, 32'h1FF);
        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 300;
        source_flows      = 16;
        wait_core(timeout_effective() + 2000);
        drain(40000);
        used        = timeout_effective();
        core_length = 16 + random_below(9);
        car_length  = 512 + 2 * used + 8 + 500 + random_below(3001);
        $display("restart_car_reset: TIMEOUT in use %0d, core reset %0d cycles, carrier reset %0d cycles after it",
                 used, core_length, car_length);

        // core reset inside a carrier reset
        quiet_until = core_cycle + 64000;
        rst_car_n = 1'b0;
        repeat (12) @(posedge clk_core) #1;
        link_check_reset = 1;
        wait_core(40);
        rst_core_n = 1'b0;
        repeat (3) @(posedge clk_core) #1;
        sink_check_reset = 1;
        repeat (core_length - 3) @(posedge clk_core) #1;
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core) #1;
        sink_check_reset = 0;
        core_reset_seen(0, 0);
        wait_core(car_length - 2);
        rst_car_n = 1'b1;
        released = core_cycle;
        repeat (2) @(posedge clk_core) #1;
        link_check_reset = 0;
        for (int k = 0; k < 4; k++)
            warm_until[k] = core_cycle + 8 + used;
        quiet_until = core_cycle + 2 * used + 2000;

        // The window is checked here, per carrier, and kept out of the monitor's own
        // check, whose window began before the carriers could send.
        window_end        = released + 2 * used + 8;
        restart_until     = restart_from;
        restart_off_after = window_end + 64;

        // headers at the carrier ports
        source_auto = 1;
        for (int k = 0; k < 4; k++) begin
            headers[k] = 0;
            flagged[k] = 0;
        end
        while (core_cycle < window_end + 400) begin
            @(posedge clk_car_out[0]) #1;
            now = core_cycle;
            for (int k = 0; k < 4; k++)
                if (tx_valid[k] && tx_sof[k] && now > released + 16 && now < window_end - 16) begin
                    headers[k]++;
                    if (tx_data[k][15])
                        flagged[k]++;
                end
        end
        drain(40000);

        for (int k = 0; k < 4; k++) begin
            $display("restart_car_reset: car%0d, %0d of %0d headers in the window after the carrier reset carry RESTART",
                     k, flagged[k], headers[k]);
            if (headers[k] == 0)
                fail($sformatf("restart_car_reset: car%0d sent no header in the %0d cycles after the carrier reset", k,
                               window_end - released));
            else if (flagged[k] != headers[k])
                fail($sformatf("restart_car_reset: car%0d, %0d of %0d headers after the carrier reset without RESTART, so the restart window of 2 x TIMEOUT + 8 cycles ran out while every carrier was in reset",
                               k, headers[k] - flagged[k], headers[k]));
        end
        snapshot();
        read_register(REG_RX_RESTARTS, restarts);
        $display("restart_car_reset: RX_RESTARTS %0d after the core reset", restarts);
        if (restarts != 1)
            fail($sformatf("restart_car_reset: the receiver counted %0d restarts (RX_RESTARTS) after its own core reset, expected 1",
                           restarts));
        report_frames("restart_car_reset");
    endtask

    // =======================================================================
    // Two far-end restarts closer together than the skew
    // =======================================================================

    // Both ends at the defaults, four carriers at 255, car0 240 clk_car cycles late. In each
    // trial the far end restarts twice, 250 to 900 cycles apart, with 64-byte frames dealt
    // over every carrier in between. Plain frames of the second numbering follow once the far
    // end's warm-up is over, dealt over all four carriers, and each must come out whole and
    // in order.
    task automatic test_restart_close();
        frame_item  item;
        frame_item  fresh[$];
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        int         spacing;
        int         lost;
        int         first;
        longint     first_restart;
        longint     second_restart;

        set_delays(240, 0, 0, 0);
        wait_car(400);
        far_traffic(20, 4, 64, 100);
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);
        $display("restart_close: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends, car0 delayed 240 clk_car cycles",
                 min_code_effective(), set_timeout, timeout_effective());

        for (int trial = 0; trial < 3; trial++) begin
            spacing = 250 + 217 * trial + random_below(217);
            read_rx_counts(counts_before);

            // two restarts, traffic between
            far_core_reset();
            first_restart = core_cycle;
            far_traffic_until(first_restart + spacing, 4, 70000 + 1000 * trial);
            while (core_cycle < first_restart + spacing)
                @(posedge clk_core) #1;
            far_core_reset();
            second_restart = core_cycle;
            $display("%0d ns: restart_close: trial %0d, far-end restarts %0d cycles apart", $time, trial,
                     second_restart - first_restart);

            // second numbering after warm-up
            while (core_cycle < far_lossy_until + 100)
                @(posedge clk_core) #1;
            fresh = {};
            for (int n = 0; n < 40; n++) begin
                item = far_frame(far_plain_frame(180 + n % 4, 64, 71000 + 1000 * trial + n), -1, FAULT_NONE, 0);
                fresh.push_back(item);
                while (generator_queue[0].size() + generator_queue[1].size() + generator_queue[2].size()
                       + generator_queue[3].size() > 64)
                    @(posedge clk_car_out[0]) #1;
            end
            generator_flush();
            wait_core(2 * timeout_effective() + 1000);
            drain(20000);

            // counts and frames
            read_rx_counts(counts_after);
            lost  = 0;
            first = -1;
            foreach (fresh[i])
                if (!fresh[i].delivered) begin
                    lost++;
                    if (first < 0)
                        first = i;
                end
            $display("restart_close: trial %0d, RX_RESTARTS +%0d, %0d of %0d frames after the second restart lost", trial,
                     counts_after.restarts - counts_before.restarts, lost, fresh.size());
            if (counts_after.restarts - counts_before.restarts != 2)
                fail($sformatf("restart_close: trial %0d, two far-end restarts %0d cycles apart counted %0d times in RX_RESTARTS, expected 2",
                               trial, second_restart - first_restart, counts_after.restarts - counts_before.restarts));
            if (lost > 0)
                fail($sformatf("restart_close: trial %0d, %0d of %0d frames sent after the second restart not delivered whole and in order, the first frame %0d (number %0d)",
                               trial, lost, fresh.size(), fresh[first].uid, first));
            wait_hold(0, 40000, "restart_close");
            wait_core(1000);
        end
        report_frames("restart_close");
    endtask

    // =======================================================================
    // Carrier down through a far-end window
    // =======================================================================

    // Both ends at TIMEOUT 3,000, car0 and car1 at 255. Car1 is down at the far end for the
    // whole first window and comes up after it, so it brings no mark for that window. The far
    // end restarts again 600 cycles after the first window, inside the near end's hold, and
    // 12 plain frames follow on car1 from 1,700 cycles after the second restart. The line of
    // one carrier is delayed by 100 clk_car cycles, more than a keep-alive period, so that the
    // other carrier's first flagged header of the second window arrives first: car1 is late in
    // the first phase and car0 in the second.
    task automatic down_window_phase(input int late);
        frame_item   item;
        frame_item   fresh[$];
        rx_counts_t  counts_before;
        rx_counts_t  counts_after;
        logic [31:0] status;
        longint      window_end;
        longint      second;
        longint      mark_seen [2];
        int          delivered;
        int          waited;
        string       name;

        name = $sformatf("restart_down_window, car%0d late", late);
        set_delays(late == 0 ? 100 : 0, late == 1 ? 100 : 0, 0, 0);
        wait_car(400);
        read_rx_counts(counts_before);

        // first restart with car1 down
        generator_pace[1] = 0;
        wait_core(500);
        far_restart();
        $display("%0d ns: %s: far-end restart 1, car1 down", $time, name);
        wait_core(1700);
        for (int n = 0; n < 4; n++) begin
            item = far_frame(far_plain_frame(180 + n, 64, 53000 + 1000 * late + n), 0, FAULT_NONE, 0);
            fresh.push_back(item);
        end
        while (far_restart_now())
            @(posedge clk_core) #1;
        generator_pace[1] = 255;
        window_end = core_cycle;

        // second restart inside the first hold
        while (core_cycle < window_end + 560)
            @(posedge clk_core) #1;
        read_register(REG_STATUS, status);
        if (!status[5])
            fail($sformatf("%s: STATUS %08x shows no restart hold before the second restart", name, status));
        while (core_cycle < window_end + 600)
            @(posedge clk_core) #1;
        far_restart();
        second = core_cycle;
        $display("%0d ns: %s: far-end restart 2, %0d cycles after the first window", $time, name, second - window_end);

        // first flagged header of the second window at each carrier's RX port
        mark_seen = '{-1, -1};
        while (core_cycle < second + 1700) begin
            @(posedge clk_core) #1;
            for (int k = 0; k < 2; k++)
                if (mark_seen[k] < 0 && rx_valid[k] && rx_sof[k] && rx_data[k][15])
                    mark_seen[k] = core_cycle - second;
        end
        $display("%s: first flagged header of window 2 on car0 after %0d cycles, on car1 after %0d", name,
                 mark_seen[0], mark_seen[1]);
        if (mark_seen[0] < 0 || mark_seen[1] < 0 || mark_seen[late] < mark_seen[1 - late])
            fail($sformatf("%s: the flagged headers of window 2 did not arrive with car%0d last", name, late));

        // plain frames of the second numbering on car1
        for (int n = 0; n < 12; n++) begin
            item = far_frame(far_plain_frame(190 + n, 64, 53100 + 1000 * late + n), 1, FAULT_NONE, 0);
            fresh.push_back(item);
            wait_core(80);
        end
        generator_flush();
        wait_core(2 * timeout_effective() + 1000);
        drain(40000);

        delivered = 0;
        for (int i = 4; i < fresh.size(); i++)
            if (fresh[i].delivered)
                delivered++;
        for (int i = 0; i < 4; i++)
            if (!fresh[i].delivered)
                fail($sformatf("%s: frame %0d of the first window not delivered", name, fresh[i].uid));
        if (delivered != 12)
            fail($sformatf("%s: %0d of 12 frames of the second restart on car1 delivered; a carrier that was down through the first window must have its window count cleared when the hold's first part ends, so that its heads of the second window are new numbering",
                           name, delivered));
        read_rx_counts(counts_after);
        $display("%s: %0d of 12 frames of the second restart delivered", name, delivered);
        rise_expect(name, "RX_RESTARTS", counts_before.restarts, counts_after.restarts, 2);
        rise_expect(name, "RX_DROPPED", counts_before.dropped, counts_after.dropped, 0);
        rise_expect(name, "RX_SKIPPED", counts_before.skipped, counts_after.skipped, 0);

        // hold over before the next phase
        waited = 0;
        read_register(REG_STATUS, status);
        while (status[5] && waited < 40000) begin
            wait_core(500);
            waited += 500;
            read_register(REG_STATUS, status);
        end
        if (status[5])
            fail($sformatf("%s: the restart hold never ended", name));
    endtask

    task automatic test_restart_down_window();
        write_setting(REG_TIMEOUT, 3000);
        restart_hold_setup(255, 255, 0, 0);
        $display("restart_down_window: MIN_CODE %0d, TIMEOUT %0d, in use %0d at both ends", min_code_effective(),
                 set_timeout, timeout_effective());
        down_window_phase(1);
        down_window_phase(0);
        for (int k = 0; k < 4; k++)
            generator_pace[k] = 255;
        report_frames("restart_down_window");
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
        // above the floor of MIN_CODE 16, so that each step of the sweep moves the timeout
        timeout_value = 1000;
        write_setting(REG_TIMEOUT, timeout_value);
        wait_car(400);
        far_traffic(40, 8, 64, 100);
        generator_flush();
        wait_car(200);

        // The timer starts when N+1 is whole on car1, and N's header arrives on car0 at
        // an offset from that. The sweep crosses the timeout in core-cycle steps.
        trials = 0;
        released = 0;
        for (offset = 240; offset <= 264; offset++) begin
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

    // Frames sent back to back into an empty store must each be taken one
    // beat per core cycle, the window beats included.
    task automatic burst_check(input string name, input int frames, input int stamp);
        int beats;
        int cycles;
        int stalls;
        int first_stall;

        for (int n = 0; n < frames; n++)
            source_queue.push_back(new_frame(far_flow_frame(n % 2 ? 20 + n : n / 2, 64, stamp + n)));
        beats = 0;
        cycles = 0;
        stalls = 0;
        first_stall = 0;
        while (source_queue.size() > 0 || source_frame != null) begin
            if (s_axis_tvalid) begin
                cycles++;
                if (s_axis_tready)
                    beats++;
                else if (stalls++ == 0)
                    first_stall = cycles;
            end
            wait_core(1);
        end

        $display("%s: burst of %0d frames of 64 bytes, %0d beats in %0d core cycles", name, frames, beats, cycles);
        if (stalls > 0)
            fail($sformatf("%s: s_axis_tready low in %0d of %0d core cycles of a burst of %0d frames into an empty store (first in cycle %0d); s_axis must take one beat per core cycle",
                           name, stalls, cycles, frames, first_stall));
    endtask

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

        // a burst into the empty store, hits and installs in turn
        burst_check("gaps", 8, 600);
        drain(20000);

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

    // =======================================================================
    // Headers with a good CHECK and LENGTH over 128
    // =======================================================================

    // The header carries the next number but takes none, so the far end's
    // numbering goes on as if it had not been sent. Its payload words follow
    // as LENGTH asks, so that a deframer that took the header would find a
    // whole segment.
    function automatic void far_long_header(input int k, input int kind, input int length);
        generator_push(k, 1, header_word(far_seq, 1, 1, kind, far_restart_now(), length), 0);
        for (int w = 0; w < (length + 3) / 4; w++)
            generator_push(k, 0, {8'hA5, length[7:0], w[15:0]}, 0);
        far_bad_sent++;
    endfunction

    task automatic test_deframer_length();
        int          lengths [6];
        int          k;
        int          bad_before;
        int          delivered;
        frame_item   item;
        frame_item   around[$];
        logic [31:0] bad [2];
        logic [31:0] skipped [2];
        logic [31:0] dropped [2];

        use_generator();
        set_delays(0, 7, 13, 21);
        lengths = '{129, 136, 160, 200, 252, 255};
        wait_car(400);
        far_traffic(12, 8, 200, 100);
        generator_flush();
        wait_core(2000);
        snapshot();
        read_register(REG_RX_BAD, bad[0]);
        read_register(REG_RX_SKIPPED, skipped[0]);
        read_register(REG_RX_DROPPED, dropped[0]);
        bad_before = far_bad_sent;

        // each long header between two frames on its own carrier
        for (int n = 0; n < 6; n++) begin
            k = n % 4;
            item = far_frame(far_flow_frame(n, 200, 3000 + n), k, FAULT_NONE, 0);
            around.push_back(item);
            far_long_header(k, n % 3, lengths[n]);
            item = far_frame(far_flow_frame(n + 8, 200, 3100 + n), k, FAULT_NONE, 0);
            around.push_back(item);
            far_traffic(6, 8, 200, 3200 + 20 * n);
        end
        generator_flush();
        wait_core(4000);
        drain(40000);

        // rejected and counted, and nothing else lost
        snapshot();
        read_register(REG_RX_BAD, bad[1]);
        read_register(REG_RX_SKIPPED, skipped[1]);
        read_register(REG_RX_DROPPED, dropped[1]);
        delivered = 0;
        foreach (around[i])
            if (around[i].delivered)
                delivered++;
        $display("deframer_length: %0d headers of LENGTH 129 to 255, RX_BAD +%0d, RX_SKIPPED +%0d, RX_DROPPED +%0d, %0d of %0d frames beside them delivered",
                 far_bad_sent - bad_before, bad[1] - bad[0], skipped[1] - skipped[0], dropped[1] - dropped[0],
                 delivered, around.size());
        if (bad[1] - bad[0] != far_bad_sent - bad_before)
            fail($sformatf("deframer_length: RX_BAD counts %0d for %0d headers with LENGTH over 128",
                           bad[1] - bad[0], far_bad_sent - bad_before));
        if (skipped[1] != skipped[0] || dropped[1] != dropped[0])
            fail($sformatf("deframer_length: RX_SKIPPED +%0d and RX_DROPPED +%0d, where the numbering has no gap",
                           skipped[1] - skipped[0], dropped[1] - dropped[0]));
        if (delivered != around.size())
            fail($sformatf("deframer_length: %0d of the %0d frames beside the long headers not delivered",
                           around.size() - delivered, around.size()));
        report_frames("deframer_length");
    endtask

    // =======================================================================
    // Credit across a reset at code 4
    // =======================================================================

    // segment on carrier k of this length, with bytes sent so far and its last word in the last cycle
    function automatic bit segment_at(input int k, input int length, input int bytes_sent);
        segment_item segment;
        segment = tx_segment[k];
        if (segment == null)
            return 0;
        return segment.length == length && segment.payload.size() == bytes_sent && tx_silent_car[k] + 1 == car_cycle;
    endfunction

    // the carrier whose 16-byte segment sent its third payload word in the last cycle
    task automatic wait_third_word(output int carrier);
        int waited;
        carrier = -1;
        waited  = 0;
        while (carrier < 0 && waited < 40000) begin
            @(posedge clk_car_out[0]) #1;
            waited++;
            for (int k = 0; k < 4; k++)
                if (carrier < 0 && segment_at(k, 16, 12))
                    carrier = k;
        end
        if (carrier < 0)
            fail("credit_after_reset: no 16-byte segment reached its third payload word");
    endtask

    // next word on the carrier after the reset, against its third payload word
    task automatic next_word_after(input int k, input longint third, input string what);
        int waited;
        waited = 0;
        while (tx_silent_car[k] <= third + 8 && waited < 2000) begin
            wait_car(1);
            waited++;
        end
        if (tx_silent_car[k] <= third + 8)
            fail($sformatf("credit_after_reset: car%0d sent nothing in 2000 cycles after the %s", k, what));
        else
            $display("credit_after_reset: %s, car%0d sent its next word %0d cycles after its third payload word",
                     what, k, tx_silent_car[k] - third);
    endtask

    task automatic test_credit_after_reset();
        int     k;
        longint third;

        set_delays(0, 0, 0, 0);
        write_setting(REG_MIN_CODE, 1);
        write_setting(REG_REFRESH, 0);
        set_caps(4, 4, 4, 4);
        rate_window_on    = 1;
        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 200;
        source_flows      = 16;
        wait_core(timeout_effective() + 2000);

        // core reset after the third payload word
        wait_third_word(k);
        third = tx_silent_car[k];
        pulse_rst_core_n(0);
        next_word_after(k, third, "core reset");
        wait_core(512 + timeout_effective() + 2000);

        // carrier reset at the same point
        wait_third_word(k);
        third = tx_silent_car[k];
        pulse_rst_car_n(0);
        next_word_after(k, third, "carrier reset");

        // The numbers cut before the carrier reset are lost. At MIN_CODE 1
        // the warm-up is 5,372 cycles, so their gap is named after the
        // reset's own lossy window ends, and the window is stretched.
        mark_lossy(core_cycle, core_cycle + 2 * timeout_effective() + 2000);
        wait_car(16);
        set_caps(255, 255, 255, 255);
        wait_core(timeout_effective() + 2000);
        drain(60000);
        report_frames("credit_after_reset");
    endtask

    // =======================================================================
    // Code fall after a full-size cut on the late carrier
    // =======================================================================

    // Car0 is 2.5 us late. Its code falls to 9 while it sends the last words
    // of a 128-byte segment, after the next one was cut at 128 bytes, so that
    // segment takes about 930 cycles on the air. The overdue pause must hold
    // the other carriers, and no frame may be lost.
    task automatic code_fall_cut_once(input bit by_override, input int words_left, output bit full_cut);
        logic [31:0] skipped [2];
        logic [31:0] dropped [2];
        int          waited;
        int          taken;
        longint      start;
        segment_item current;
        segment_item stretched;
        string       what;

        full_cut = 0;
        what = by_override ? "OVERRIDE0 write" : "car0_cap change";
        snapshot();
        read_register(REG_RX_SKIPPED, skipped[0]);
        read_register(REG_RX_DROPPED, dropped[0]);

        // fall near the end of a full segment
        waited = 0;
        do begin
            @(posedge clk_car_out[0]) #1;
            waited++;
        end while (!segment_at(0, 128, 128 - 4 * words_left) && waited < 20000);
        if (waited >= 20000) begin
            fail("code_fall_cut: no 128-byte segment on car0");
            return;
        end
        current = tx_segment[0];
        if (by_override)
            write_setting(REG_OVERRIDE + 0, 32'h100 | 9);
        else
            cap[0] = 8'd9;

        // next segment on car0, cut before the fall
        waited = 0;
        while ((tx_segment[0] == current || tx_segment[0] == null) && waited < 4000) begin
            wait_car(1);
            waited++;
        end
        stretched = tx_segment[0];
        if (stretched == null || stretched == current) begin
            fail($sformatf("code_fall_cut: no segment on car0 after the %s", what));
            return;
        end
        if (stretched.length <= segment_size(9))
            fail($sformatf("code_fall_cut: segment %0d after the %s is %0d bytes, so the fall came before its cut",
                           stretched.seq, what, stretched.length));
        full_cut = stretched.length == 128;
        start = car_cycle;
        taken = tx_segments_seen;
        waited = 0;
        while (tx_segment[0] == stretched && waited < 4000) begin
            wait_car(1);
            waited++;
        end
        $display("code_fall_cut: %s %0d words before the end, segment %0d of %0d bytes on the air for %0d cycles, %0d segments taken meanwhile",
                 what, words_left, stretched.seq, stretched.length, car_cycle - start, tx_segments_seen - taken - 1);

        // back to 255
        if (by_override)
            write_setting(REG_OVERRIDE + 0, 0);
        else
            set_cap(0, 255);
        wait_core(2 * timeout_effective() + 4000);

        snapshot();
        read_register(REG_RX_SKIPPED, skipped[1]);
        read_register(REG_RX_DROPPED, dropped[1]);
        $display("code_fall_cut: RX_SKIPPED +%0d, RX_DROPPED +%0d", skipped[1] - skipped[0], dropped[1] - dropped[0]);
        if (skipped[1] != skipped[0] || dropped[1] != dropped[0])
            fail($sformatf("code_fall_cut: RX_SKIPPED +%0d and RX_DROPPED +%0d after the %s, where the overdue pause must keep every number",
                           skipped[1] - skipped[0], dropped[1] - dropped[0], what));
    endtask

    // The next segment can be the short end of a frame, and the fall is then
    // made again on a later segment.
    task automatic code_fall_cut_full(input bit by_override, input int words_left);
        bit full_cut;
        for (int attempt = 0; attempt < 4; attempt++) begin
            code_fall_cut_once(by_override, words_left, full_cut);
            if (full_cut)
                return;
        end
        fail("code_fall_cut: no fall met a segment cut at 128 bytes");
    endtask

    task automatic test_code_fall_cut();
        set_delays(75, 0, 0, 0);
        write_setting(REG_MIN_CODE, 8);
        rate_window_on    = 1;
        source_auto       = 1;
        source_length_min = 1400;
        source_length_max = 1500;
        source_flows      = 16;
        wait_core(timeout_effective() + 4000);

        code_fall_cut_full(1, 4);
        code_fall_cut_full(0, 5);
        drain(60000);
        report_frames("code_fall_cut");
    endtask

    // =======================================================================
    // Code 0 with the next segment already cut
    // =======================================================================

    // frame of a flow, with the addresses and VID of the automatic source
    function automatic bytes_t source_flow_frame(input int flow, input int length);
        return make_tagged(64'h0000_0200_0010_0000 + flow, 64'h0000_0200_0020_0000 + flow * 3, 0, 16 + (flow % 4000),
                           16'h0800, length, frame_uid + 1);
    endfunction

    // 256 flows on distinct table indices, each installed once
    task automatic install_distinct_flows();
        bit     used [512];
        bytes_t data;
        int     index;

        source_flow_list = {};
        for (int flow = 0; source_flow_list.size() < 256 && flow < 4000; flow++) begin
            data  = source_flow_frame(flow, 64);
            index = frame_index(data);
            if (!used[index]) begin
                used[index] = 1;
                source_flow_list.push_back(flow);
                source_queue.push_back(new_frame(data));
            end
        end
        drain(40000);
    endtask

    // the carrier whose segment of this length has words_left payload words to go
    task automatic wait_words_left(input int k, input int words_left, output segment_item segment,
                                   input int length = 48);
        int waited;
        waited = 0;
        do begin
            @(posedge clk_car_out[0]) #1;
            waited++;
        end while (!segment_at(k, length, length - 4 * words_left) && waited < 20000);
        segment = tx_segment[k];
        if (waited >= 20000) begin
            fail($sformatf("no %0d-byte segment on car%0d with %0d words left", length, k, words_left));
            segment = null;
        end
    endtask

    // Full load of one-segment frames. A carrier falls to code 0 with its
    // segment 6 or 5 words from the end, when the next one may already be
    // cut for it, and comes back 300 cycles later. Each fall may cost the
    // number and frame of the segment on the air, and nothing else.
    task automatic test_code_zero_pending();
        logic [31:0] skipped [2];
        segment_item on_air [$];
        int          on_air_fall [$];
        int          lost_in_fall [8];
        segment_item segment;
        int          fall_of_frame;
        int          k;
        int          words_left;

        set_delays(0, 0, 0, 0);
        write_setting(REG_REFRESH, 0);
        rate_window_on = 1;
        wait_core(timeout_effective() + 1000);
        install_distinct_flows();

        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(3000);

        for (int fall = 0; fall < 8; fall++) begin
            k          = fall % 4;
            words_left = fall < 4 ? 6 : 5;
            snapshot();
            read_register(REG_RX_SKIPPED, skipped[0]);

            wait_words_left(k, words_left, segment);
            if (segment == null)
                return;
            cap[k] = 8'd0;

            // The code reaches the gearbox a few cycles later, so the segment
            // it abandons can be the next one when this one ends first.
            on_air.push_back(segment);
            on_air_fall.push_back(fall);
            repeat (300) begin
                wait_car(1);
                if (tx_segment[k] != null && tx_segment[k] != on_air[on_air.size() - 1]) begin
                    on_air.push_back(tx_segment[k]);
                    on_air_fall.push_back(fall);
                end
            end
            set_cap(k, 255);
            wait_core(timeout_effective() + 3000);

            snapshot();
            read_register(REG_RX_SKIPPED, skipped[1]);
            $display("code_zero_pending: car%0d to 0 with %0d words left in segment %0d, RX_SKIPPED +%0d", k,
                     words_left, segment.seq, skipped[1] - skipped[0]);
            if (skipped[1] - skipped[0] > 1)
                fail($sformatf("code_zero_pending: car%0d to 0 in segment %0d cost %0d numbers, at most that segment's may be lost",
                               k, segment.seq, skipped[1] - skipped[0]));
        end
        drain(60000);

        // one frame a fall at most, and only one that was on the air
        lost_in_fall = '{default: 0};
        foreach (frames_lost_uid[i]) begin
            fall_of_frame = -1;
            foreach (on_air[j])
                if (segment_frame.exists(on_air[j].uid))
                    if (segment_frame[on_air[j].uid] == frames_lost_uid[i])
                        fall_of_frame = on_air_fall[j];
            if (fall_of_frame < 0) begin
                fail($sformatf("code_zero_pending: frame %0d lost, but it had no segment on the air at a fall",
                               frames_lost_uid[i]));
            end else begin
                lost_in_fall[fall_of_frame]++;
                if (lost_in_fall[fall_of_frame] == 2)
                    fail($sformatf("code_zero_pending: fall %0d lost more than one frame", fall_of_frame));
            end
        end
        report_frames("code_zero_pending");
    endtask

    // =======================================================================
    // Code 0 with the store full
    // =======================================================================

    // payload words per 1,000 clk_car cycles of a carrier at a code, with a full store
    function automatic int payload_rate(input int code);
        int words;
        words = segment_size(code) / 4;
        return (1000 * code * words) / (255 * (words + 1));
    endfunction

    // payload words on each carrier, and the longest s_axis_tready low, in clk_car cycles
    task automatic count_payload(input int cycles, inout int words [4], inout longint ready_low,
                                 inout longint ready_longest);
        repeat (cycles) begin
            @(posedge clk_car_out[0]) #1;
            for (int k = 0; k < 4; k++)
                if (tx_valid[k] && !tx_sof[k])
                    words[k]++;
            ready_low = s_axis_tready ? 0 : ready_low + 1;
            if (ready_low > ready_longest)
                ready_longest = ready_low;
        end
    endtask

    // Frames of 1,522 bytes at full load. Car0 falls to code 0 when left words of a segment
    // that is not the last of its frame remain, and comes back 300 clk_car cycles later. The
    // code reaches the gearbox about when car0's next header is due. The other carriers cut
    // segments of other sizes or sit at code 0. Those that stay up must keep their rate, the
    // abandoned segment's store words must be released, and the fall may cost one number and
    // one frame at most.
    task automatic code_zero_fall(input int c0, input int c1, input int c2, input int c3, input int left,
                                  output bit stalled);
        int          codes [4];
        int          words [4];
        int          rate;
        int          up_codes;
        int          ready_bound;
        int          seq_before;
        int          seen_before;
        int          abandoned_before;
        int          lost_before;
        int          never_sent;
        int          abandoned;
        int          lost;
        int          waited;
        longint      ready_low;
        longint      ready_longest;
        longint      steady_longest;
        longint      fall;
        rx_counts_t  counts_before;
        rx_counts_t  counts_after;
        segment_item segment;
        string       name;

        name    = $sformatf("code_zero_store %0d/%0d/%0d/%0d", c0, c1, c2, c3);
        codes   = '{c0, c1, c2, c3};
        stalled = 0;
        set_caps(c0, c1, c2, c3);
        source_auto       = 1;
        source_length_min = 1522;
        source_length_max = 1522;
        source_flows      = 16;
        wait_core(timeout_effective() + 6000);

        // full load before the fall
        words          = '{0, 0, 0, 0};
        ready_low      = 0;
        steady_longest = 0;
        count_payload(1000, words, ready_low, steady_longest);
        read_rx_counts(counts_before);
        seq_before       = tx_highest;
        seen_before      = tx_segments_seen;
        abandoned_before = tx_abandoned;
        lost_before      = frames_cut + frames_dropped;

        // fall near the end of a segment
        waited = 0;
        do begin
            @(posedge clk_car_out[0]) #1;
            segment = tx_segment[0];
            waited++;
        end while (!(segment != null && !segment.last && segment.length == segment_size(c0)
                     && segment.payload.size() >= segment.length - 4 * left) && waited < 20000);
        if (waited >= 20000) begin
            fail($sformatf("%s: no segment of %0d bytes on car0", name, segment_size(c0)));
            stalled = 1;
            return;
        end
        // the numbers of the fall may be lost
        fall = core_cycle;
        mark_lossy(fall - 400, fall + 2400);
        cap[0] = 8'd0;
        $display("%0d ns: %s: car0 to code 0 with %0d bytes of segment %0d left", $time, name,
                 segment.length - segment.payload.size(), segment.seq);

        // s_axis_tready must rise once the carriers that stay up have sent the 200 store
        // words of its threshold, with their headers. The 64 clk_car cycles on top are a
        // slack that an earlier design needed after a fall. The abandoned segment's store
        // words are released at the fall, well within it.
        up_codes = c1 + c2 + c3;
        ready_bound = 2 * 200 * 255 * 17 / (16 * up_codes) + 64;

        // payload per 1,000 clk_car cycles from the fall on
        ready_low     = 0;
        ready_longest = 0;
        for (int window = 0; window < 5 && !stalled; window++) begin
            words = '{0, 0, 0, 0};
            if (window == 0) begin
                count_payload(300, words, ready_low, ready_longest);
                cap[0] = c0[7:0];
                count_payload(700, words, ready_low, ready_longest);
            end else begin
                count_payload(1000, words, ready_low, ready_longest);
            end
            $display("%s: window %0d, payload words %0d %0d %0d %0d", name, window, words[0], words[1], words[2],
                     words[3]);
            // car0 is back from its warm-up before the second window
            for (int k = 0; k < 4; k++) begin
                rate = payload_rate(codes[k]);
                if ((k > 0 || window > 0) && words[k] < rate * 9 / 10)
                    fail($sformatf("%s: car%0d sent %0d payload words in window %0d, below 90%% of its %0d; the carriers that stay up must keep their rate through car0's fall to code 0, and car0 must regain its own after warm-up",
                                   name, k, words[k], window, rate));
            end
            if (window > 0 && words[0] + words[1] + words[2] + words[3] == 0) begin
                fail($sformatf("%s: no payload word on any carrier for 1,000 clk_car cycles after car0 came back",
                               name));
                stalled = 1;
            end
        end
        $display("%s: s_axis_tready low for %0d clk_car cycles at most, %0d before the fall, bound %0d", name,
                 ready_longest, steady_longest, ready_bound);
        if (ready_longest > ready_bound)
            fail($sformatf("%s: s_axis_tready low for %0d clk_car cycles after the fall, over %0d; the abandoned segment's store words must be released at the fall, so the carriers that stay up bring the store below its threshold within that time",
                           name, ready_longest, ready_bound));
        if (stalled)
            return;

        // loss of the fall
        drain(80000);
        read_rx_counts(counts_after);
        never_sent = ((tx_highest - seq_before) & 12'hFFF) - (tx_segments_seen - seen_before);
        abandoned  = tx_abandoned - abandoned_before;
        lost       = frames_cut + frames_dropped - lost_before;
        $display("%s: %0d numbers never sent, %0d segments abandoned, %0d frames lost, RX_SKIPPED +%0d, RX_DROPPED +%0d",
                 name, never_sent, abandoned, lost, counts_after.skipped - counts_before.skipped,
                 counts_after.dropped - counts_before.dropped);
        if (never_sent > 1)
            fail($sformatf("%s: %0d numbers never sent after one fall to code 0, over one; a segment is numbered only when its header is certain to leave",
                           name, never_sent));
        if (lost > 1)
            fail($sformatf("%s: %0d frames lost after one fall to code 0 in mid-frame", name, lost));
        if (counts_after.skipped - counts_before.skipped > never_sent + abandoned)
            fail($sformatf("%s: RX_SKIPPED rose by %0d, over the %0d numbers never sent and %0d abandoned", name,
                           counts_after.skipped - counts_before.skipped, never_sent, abandoned));
        rise_expect(name, "RX_BAD", counts_before.bad, counts_after.bad, abandoned);
    endtask

    // Two cases in which no carrier that stays up cuts car0's segment size. At code 128 the
    // fall comes three words before the end of a segment. At 255 it comes four words before,
    // because a code change takes up to five clk_car cycles to act.
    task automatic test_code_zero_store();
        bit stalled;
        set_delays(0, 0, 0, 0);
        code_zero_fall(128, 255, 0, 0, 3, stalled);
        if (!stalled)
            code_zero_fall(255, 200, 200, 0, 4, stalled);
        report_frames("code_zero_store");
    endtask

    // =======================================================================
    // Override to code 0 from code 25
    // =======================================================================

    // numbers of the data headers on the carrier ports
    task automatic watch_numbers(ref bit seen [int], ref bit watching);
        while (watching) begin
            @(posedge clk_car_out[0]) #1;
            for (int k = 0; k < 4; k++)
                if (tx_valid[k] && tx_sof[k] && tx_data[k][17:16] != KIND_IDLE)
                    seen[int'(tx_data[k][31:20])] = 1;
        end
    endtask

    typedef struct {
        int never_sent;
        int abandoned;
        int skipped;
        int dropped;
        int lost;
    } fall_cost_t;

    // Carrier k falls to code 0 with words_left payload words of its segment to go, by
    // OVERRIDEk or on its cark_cap pin, stays there 300 clk_car cycles and goes back to
    // code_after (-1 releases the override). The cost is read once the receiver has settled.
    task automatic fall_to_zero(input int k, input int words_left, input int length, input bit by_override,
                                input int code_after, output segment_item segment, output fall_cost_t cost);
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        bit         seen [int];
        bit         watching;
        int         lost_before;
        int         abandoned_before;
        int         span;
        longint     start;

        read_rx_counts(counts_before);
        lost_before      = frames_cut + frames_dropped;
        abandoned_before = tx_abandoned;

        watching = 1;
        fork
            watch_numbers(seen, watching);
            begin
                // Watch from 256 clk_car cycles ahead, because a segment can be cut
                // some 35 cycles before the fall finds it at code 25, and some 100
                // at code 8, and every number after it must be seen.
                wait_car(256);
                wait_words_left(k, words_left, segment, length);
                if (segment != null) begin
                    start = core_cycle;
                    mark_lossy(start - 400, start + 2400);
                    if (by_override)
                        write_setting(REG_OVERRIDE + 4 * k, 32'h100);
                    else
                        cap[k] = 8'd0;
                    wait_car(300);
                    if (!by_override)
                        cap[k] = code_after[7:0];
                    else if (code_after < 0)
                        write_setting(REG_OVERRIDE + 4 * k, 0);
                    else
                        write_setting(REG_OVERRIDE + 4 * k, 32'h100 | code_after);
                    wait_core(2 * timeout_effective() + 3000);
                end
                watching = 0;
            end
        join
        if (segment == null)
            return;

        read_rx_counts(counts_after);
        cost.never_sent = 0;
        span = (tx_highest - 16 - segment.seq) & 12'hFFF;
        if (span < 2048)
            for (int i = 1; i <= span; i++)
                if (!seen.exists(seq_add(segment.seq, i)))
                    cost.never_sent++;
        cost.abandoned = tx_abandoned - abandoned_before;
        cost.skipped   = counts_after.skipped - counts_before.skipped;
        cost.dropped   = counts_after.dropped - counts_before.dropped;
        cost.lost      = frames_cut + frames_dropped - lost_before;
    endtask

    task automatic override_fall(input int fall, input int k, input int words_left, input bit release_override);
        fall_cost_t  cost;
        segment_item segment;
        string       name;

        name = $sformatf("code_zero_override: fall %0d", fall);
        fall_to_zero(k, words_left, 16, 1, release_override ? -1 : 25, segment, cost);
        if (segment == null)
            return;

        $display("%s: car%0d to code 0 with %0d words left in segment %0d, then %s; %0d numbers never sent, %0d segments abandoned, RX_SKIPPED +%0d, RX_DROPPED +%0d, %0d frames lost",
                 name, k, words_left, segment.seq, release_override ? "released" : "back to 25", cost.never_sent,
                 cost.abandoned, cost.skipped, cost.dropped, cost.lost);
        if (cost.skipped > 1)
            fail($sformatf("%s: car%0d to code 0 in segment %0d cost %0d numbers, at most that of the segment on the air may be lost%s",
                           name, k, segment.seq, cost.skipped,
                           cost.never_sent > 0 ? $sformatf(" (%0d numbered but never sent)",
                                                           cost.never_sent) : ""));
        if (cost.lost > 1)
            fail($sformatf("%s: car%0d to code 0 in segment %0d lost %0d frames, at most that of the segment on the air may be lost",
                           name, k, segment.seq, cost.lost));
    endtask

    task automatic test_code_zero_override();
        int fall;

        set_delays(0, 0, 0, 0);
        write_setting(REG_REFRESH, 0);
        rate_window_on = 1;
        wait_core(timeout_effective() + 1000);
        install_distinct_flows();

        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(3000);

        // each carrier in turn at code 25, the others at 255
        fall = 0;
        for (int k = 0; k < 4; k++) begin
            write_setting(REG_OVERRIDE + 4 * k, 32'h100 | 25);
            wait_core(timeout_effective() + 2000);
            for (int words_left = 4; words_left > 0; words_left--) begin
                override_fall(fall, k, words_left, words_left == 1);
                fall++;
            end
        end

        drain(60000);
        report_frames("code_zero_override");
    endtask

    // =======================================================================
    // Code 0 on the pin at unequal codes and loads
    // =======================================================================

    // idle headers on the carrier ports over a number of clk_car cycles
    task automatic count_idle_headers(input int cycles, output int count);
        count = 0;
        repeat (cycles) begin
            @(posedge clk_car_out[0]) #1;
            for (int k = 0; k < 4; k++)
                if (tx_valid[k] && tx_sof[k] && tx_data[k][17:16] == KIND_IDLE)
                    count++;
        end
    endtask

    // A fall may lose the number of the segment on the air, whose header has left, or
    // that of the segment numbered for the carrier, whose header has not, but never both.
    task automatic cap_fall(input string load, input int fall, input int k, input int code, input int words_left,
                            inout int costly);
        fall_cost_t  cost;
        segment_item segment;
        int          code_after;
        int          numbers;
        string       name;

        name       = $sformatf("code_zero_unequal: fall %0d", fall);
        code_after = words_left == 1 ? 255 : code;
        fall_to_zero(k, words_left, segment_size(code), 0, code_after, segment, cost);
        if (segment == null)
            return;

        numbers = cost.never_sent + cost.abandoned;
        $display("%s: %s load, car%0d_cap %0d to 0 with %0d of %0d words left in segment %0d (%0d unsent), then %0d; %0d numbers never sent, %0d segments abandoned, RX_SKIPPED +%0d, RX_DROPPED +%0d, %0d frames lost",
                 name, load, k, code, words_left, segment.length / 4, segment.seq,
                 (segment.length - segment.payload.size() + 3) / 4, code_after, cost.never_sent, cost.abandoned,
                 cost.skipped, cost.dropped, cost.lost);
        if (numbers > 1 || cost.skipped > 1)
            costly++;
        if (numbers > 1)
            fail($sformatf("%s: car%0d_cap %0d to 0 in segment %0d lost %0d numbers on the air (%0d never sent, %0d abandoned), at most one may be lost",
                           name, k, code, segment.seq, numbers, cost.never_sent, cost.abandoned));
        if (cost.skipped > 1)
            fail($sformatf("%s: car%0d_cap %0d to 0 in segment %0d raised RX_SKIPPED by %0d, at most one number may be lost",
                           name, k, code, segment.seq, cost.skipped));
        if (cost.lost > 1)
            fail($sformatf("%s: car%0d_cap %0d to 0 in segment %0d lost %0d frames, at most one may be lost",
                           name, k, code, segment.seq, cost.lost));
    endtask

    // carrier k at a code, the others at 255, with a fall at each count of payload words left
    task automatic cap_falls(input string load, input int k, input int code, inout int fall, inout int costly);
        set_cap(k, code);
        wait_core(timeout_effective() + 2000);
        for (int words_left = segment_size(code) / 4; words_left > 0; words_left--) begin
            cap_fall(load, fall, k, code, words_left, costly);
            fall++;
        end
    endtask

    task automatic test_code_zero_unequal();
        int codes [3];
        int fall;
        int costly;
        int idle_headers;

        set_delays(0, 0, 0, 0);
        write_setting(REG_REFRESH, 0);
        rate_window_on = 1;
        wait_core(timeout_effective() + 1000);
        install_distinct_flows();

        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(3000);

        // full load, 16- and 32-byte segments
        codes  = '{25, 40, 64};
        fall   = 0;
        costly = 0;
        foreach (codes[i]) begin
            cap_falls("full", 0, codes[i], fall, costly);
            cap_falls("full", 2, codes[i], fall, costly);
        end

        // light load, with idle headers between segments
        source_gap_percent = 97;
        wait_core(4000);
        count_idle_headers(2000, idle_headers);
        $display("code_zero_unequal: light load, %0d idle headers in 2,000 clk_car cycles", idle_headers);
        if (idle_headers == 0)
            fail("code_zero_unequal: no idle header in 2,000 clk_car cycles at light load");
        cap_falls("light", 1, 25, fall, costly);

        // Low code at full load. MIN_CODE is lowered to 8, or a carrier at code 8
        // would take no segment. The timeout in use stays at 1,140 cycles, above
        // the floor of MIN_CODE 8.
        source_gap_percent = 0;
        write_setting(REG_MIN_CODE, 8);
        wait_core(3000);
        cap_falls("full", 3, 8, fall, costly);

        drain(60000);
        $display("code_zero_unequal: %0d of %0d falls cost more than one number", costly, fall);
        report_frames("code_zero_unequal");
    endtask

    // =======================================================================
    // Word rate at codes below 255
    // =======================================================================

    // every word on each carrier, headers and idle headers included
    task automatic count_words(input int cycles, output int words [4]);
        words = '{0, 0, 0, 0};
        repeat (cycles) begin
            @(posedge clk_car_out[0]) #1;
            for (int k = 0; k < 4; k++)
                if (tx_valid[k])
                    words[k]++;
        end
    endtask

    // Full load of compressed 64-byte frames with all four carriers at one
    // code on cark_cap. The window of 25,500 clk_car cycles owes exactly
    // 100 x C words, and the credit at its two ends is worth two words.
    task automatic test_code_rate();
        int codes [3];
        int words [4];
        int window;
        int owed;

        set_delays(0, 0, 0, 0);
        write_setting(REG_REFRESH, 0);
        rate_window_on = 1;
        wait_core(timeout_effective() + 1000);
        install_distinct_flows();

        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(3000);

        codes  = '{200, 140, 170};
        window = 25500;
        foreach (codes[i]) begin
            set_caps(codes[i], codes[i], codes[i], codes[i]);
            wait_car(600);
            for (int k = 0; k < 4; k++)
                read_expect(REG_CODE + 4 * k, codes[i], $sformatf("CODE%0d at cap %0d", k, codes[i]));

            count_words(window, words);
            owed = window * codes[i] / 255;
            for (int k = 0; k < 4; k++) begin
                $display("code_rate: code %0d, car%0d sent %0d words in %0d clk_car cycles, %0d owed, bounds %0d to %0d",
                         codes[i], k, words[k], window, owed, owed - 2, owed + 2);
                if (words[k] < owed - 2)
                    fail($sformatf("code_rate: car%0d sent %0d words at code %0d in %0d clk_car cycles of full load, below %0d",
                                   k, words[k], codes[i], window, owed - 2));
                if (words[k] > owed + 2)
                    fail($sformatf("code_rate: car%0d sent %0d words at code %0d in %0d clk_car cycles, over %0d",
                                   k, words[k], codes[i], window, owed + 2));
            end
        end

        drain(40000);
        report_frames("code_rate");
        check_counters_clean(0);
    endtask

    // =======================================================================
    // Line rate at code 255
    // =======================================================================

    // next header slot of each carrier, and frames by stream position
    longint line_slot [4];
    int     line_segment_uid [4];
    int     line_carrier [int];
    bit     line_install [int];
    int     line_foreseen [int];
    int     line_seq_first;
    int     line_seen_last;
    int     line_made;
    int     line_spare [2];
    int     line_spare_turn;
    int     line_placed;
    int     line_placed_right;

    // two flows of one table index that no flow of the list uses
    function automatic void line_spare_flows();
        bit     used [512];
        bytes_t data;
        int     first_index;

        foreach (source_flow_list[i]) begin
            data = source_flow_frame(source_flow_list[i], 64);
            used[frame_index(data)] = 1;
        end
        line_spare[0] = -1;
        line_spare[1] = -1;
        first_index = -1;
        for (int flow = 4000; flow < 8000 && line_spare[1] < 0; flow++) begin
            data = source_flow_frame(flow, 64);
            if (used[frame_index(data)])
                continue;
            if (line_spare[0] < 0) begin
                line_spare[0] = flow;
                first_index = frame_index(data);
            end else if (frame_index(data) == first_index) begin
                line_spare[1] = flow;
            end
        end
        if (line_spare[1] < 0)
            fail("line_rate: no two spare flows on one free table index");
    endfunction

    // stream position of a header's number
    function automatic int line_stream_position(input int seq);
        int step;
        step = (seq - line_seq_first - line_seen_last) & 12'hFFF;
        if (step >= 2048)
            step -= 4096;
        return line_seen_last + step;
    endfunction

    // headers of the last clk_car edge
    function automatic void line_observe();
        int position;
        for (int k = 0; k < 4; k++) begin
            if (tx_segment[k] == null || tx_segment[k].uid == line_segment_uid[k])
                continue;
            line_segment_uid[k] = tx_segment[k].uid;
            line_slot[k] = car_cycle + (tx_segment[k].length + 3) / 4;
            position = line_stream_position(tx_segment[k].seq);
            line_carrier[position] = k;
            if (position > line_seen_last)
                line_seen_last = position;
            if (line_foreseen.exists(position) && line_foreseen[position] == k)
                line_placed_right++;
        end
    endfunction

    // carrier that takes the next frame: the earliest slot, in turn after the last one served
    function automatic int line_next_carrier(const ref longint slot [4], input int last);
        int chosen;
        int k;
        chosen = -1;
        for (int step = 1; step <= 4; step++) begin
            k = (last + step) % 4;
            if (chosen < 0 || slot[k] < slot[chosen])
                chosen = k;
        end
        return chosen;
    endfunction

    // installs that bring a slot to a target one, 5 cycles each modulo 13
    function automatic int line_installs(input longint slot, input int target);
        int offset;
        offset = (target - int'(slot % 13) + 13) % 13;
        return (offset * 8) % 13;
    endfunction

    // Next frame for s_axis. A 66-byte segment moves its carrier's slots 5
    // cycles against the 13 of the 48-byte ones, so a frame is sent whole
    // where the carrier that will take it must move, until the four slots
    // fall together. The frames still ahead of it are played through from
    // the slots seen.
    function automatic void line_feed();
        longint slot [4];
        int     last;
        int     carrier;
        int     best;
        int     best_most;
        int     most;
        bit     known;

        known = line_seen_last >= 8;
        for (int k = 0; k < 4; k++) begin
            slot[k] = line_slot[k] < car_cycle ? car_cycle : line_slot[k];
            if (line_slot[k] == 0)
                known = 0;
        end
        last = line_carrier.exists(line_seen_last) ? line_carrier[line_seen_last] : 3;

        // frames made but not seen
        for (int position = line_seen_last + 1; position < line_made; position++) begin
            carrier = line_next_carrier(slot, last);
            slot[carrier] += line_install.exists(position) ? 18 : 13;
            last = carrier;
        end
        carrier = line_next_carrier(slot, last);

        best = 0;
        best_most = 13;
        for (int target = 0; target < 13; target++) begin
            most = 0;
            for (int k = 0; k < 4; k++)
                if (line_installs(slot[k], target) > most)
                    most = line_installs(slot[k], target);
            if (most < best_most) begin
                best = target;
                best_most = most;
            end
        end

        if (known && line_installs(slot[carrier], best) > 0) begin
            source_queue.push_back(new_frame(source_flow_frame(line_spare[line_spare_turn], 64)));
            line_spare_turn ^= 1;
            line_install[line_made] = 1;
            line_foreseen[line_made] = carrier;
            line_placed++;
        end else begin
            source_queue.push_back(auto_frame());
        end
        line_made++;
    endfunction

    // Full load of 64-byte frames at code 255, every setting at its reset
    // value. The refresh sweep alone sends a frame whole too seldom for the
    // four carriers' segment ends to meet, so frames of two extra flows are
    // placed whole where they bring the ends together. Every carrier must
    // send a word in every clk_car cycle of the window, which starts 200
    // cycles after the load, once s_axis is held.
    task automatic test_line_rate();
        int     window;
        int     words [4];
        int     missed [4];
        longint first_miss [4];
        int     meetings;
        int     ended;
        longint held_back;
        longint last_car;

        set_delays(0, 0, 0, 0);
        rate_window_on = 1;
        wait_core(timeout_effective() + 1000);
        install_distinct_flows();
        line_spare_flows();

        // steered load
        source_in_turn    = 1;
        line_seq_first    = seq_add(tx_highest, 1);
        line_seen_last    = -1;
        line_made         = 0;
        line_spare_turn   = 0;
        line_placed       = 0;
        line_placed_right = 0;
        line_carrier.delete();
        line_install.delete();
        line_foreseen.delete();
        for (int k = 0; k < 4; k++) begin
            line_slot[k] = 0;
            line_segment_uid[k] = tx_segment[k] == null ? 0 : tx_segment[k].uid;
        end

        // measured window
        window     = 1000;
        words      = '{0, 0, 0, 0};
        missed     = '{0, 0, 0, 0};
        meetings   = 0;
        held_back  = 0;
        window_from  = car_cycle + 200;
        window_until = window_from + window;
        last_car = car_cycle;
        while (car_cycle < window_until + 16) begin
            if (source_queue.size() == 0)
                line_feed();
            @(posedge clk_core) #1;
            if (car_cycle != last_car) begin
                line_observe();
                if (car_cycle >= window_from && car_cycle < window_until) begin
                    ended = 0;
                    for (int k = 0; k < 4; k++) begin
                        if (tx_segment_end_car[k] == car_cycle - 1)
                            ended++;
                        if (tx_valid[k]) begin
                            words[k]++;
                        end else begin
                            if (missed[k] == 0)
                                first_miss[k] = car_cycle;
                            missed[k]++;
                        end
                    end
                    if (ended == 4)
                        meetings++;
                end
            end
            if (car_cycle >= window_from && car_cycle < window_until) begin
                if (!s_axis_tvalid)
                    fail($sformatf("line_rate: s_axis idle at clk_car cycle %0d of the window", car_cycle));
                if (!s_axis_tready)
                    held_back++;
            end
            last_car = car_cycle;
        end

        // words per carrier
        for (int k = 0; k < 4; k++) begin
            $display("line_rate: car%0d sent %0d words in %0d clk_car cycles of full load at code 255", k, words[k],
                     window);
            if (missed[k] > 0)
                fail($sformatf("line_rate: car%0d sent nothing in %0d of %0d clk_car cycles while frames waited, first at clk_car cycle %0d",
                               k, missed[k], window, first_miss[k]));
        end
        $display("line_rate: window at clk_car cycles %0d to %0d, the four segment ends met %0d times",
                 window_from, window_until - 1, meetings);
        $display("line_rate: %0d frames placed whole, %0d of them on the carrier foreseen; s_axis held back in %0d of %0d core cycles",
                 line_placed, line_placed_right, held_back, 4 * window);
        if (held_back == 0)
            fail("line_rate: s_axis was never held back in the window, so the carriers did not set the rate");
        if (meetings == 0)
            fail("line_rate: the four carriers' segment ends never met in the window");

        wait_car(300);
        drain(40000);
        print_figures();
        report_frames("line_rate");
        check_counters_clean(0);
    endtask

    // =======================================================================
    // Carrier resets with the codes from OVERRIDEk
    // =======================================================================

    // Car reset of length core cycles. Only frames with a segment on the
    // lines before the reset are at risk, and of the numbers cut before it,
    // only those of headers not yet out may go unsent.
    task automatic car_reset_for(input int phase, input int length, output longint released);
        longint now;
        int     reach;

        wait_car_phase(phase);
        quiet_until = core_cycle + 64000;
        now = core_cycle;
        reach = 0;
        for (int k = 0; k < 4; k++)
            if (line_delay[k] > reach)
                reach = line_delay[k];
        mark_lossy(now - 4 * reach - 400, now + length);
        rst_car_n = 1'b0;
        repeat (12) @(posedge clk_core) #1;
        link_check_reset = 1;

        // segments on the air abandoned, one loaded header a carrier unsent
        for (int k = 0; k < 4; k++)
            if (tx_segment[k] != null) begin
                tx_segment[k].abandoned = 1;
                tx_segment_end(k);
            end
        for (int i = 1; i <= 4; i++)
            unsent_allowed[seq_add(tx_highest, i)] = 1;

        repeat (length - 12) @(posedge clk_core) #1;
        rst_car_n = 1'b1;
        released = core_cycle;
        repeat (2) @(posedge clk_core) #1;
        link_check_reset = 0;
        car_reset_warm();
    endtask

    // Every code comes from OVERRIDEk at 255, so a car reset leaves the
    // codes up and only the reset starts the warm-up. Car1 to car3 are 8 us
    // late. Eight resets are made at full load, in each clk_car phase, at the
    // minimum of 8 clk_car cycles and at 2 x TIMEOUT, which leaves every
    // carrier inactive at the far end. A segment taken inside the warm-up
    // fails the monitor's warm-up check, and a frame lost by it fails the
    // scoreboard.
    task automatic test_car_reset_override();
        rx_counts_t counts_before;
        rx_counts_t counts_after;
        longint     released;
        longint     first_after;
        int         first_carrier;
        int         first_seq;
        int         length;
        int         phase;
        int         waiting;

        set_delays(0, 240, 240, 240);
        write_setting(REG_REFRESH, 0);
        for (int k = 0; k < 4; k++)
            write_setting(REG_OVERRIDE + 4 * k, 32'h100 | 255);
        wait_core(timeout_effective() + 1000);
        install_distinct_flows();

        // full load of compressed one-segment frames
        source_auto       = 1;
        source_length_min = 64;
        source_length_max = 64;
        wait_core(3000);

        for (int round = 0; round < 8; round++) begin
            phase  = round / 2;
            length = round % 2 == 0 ? 32 : 2 * timeout_effective();
            read_rx_counts(counts_before);
            wait_core(random_below(200));
            car_reset_for(phase, length, released);
            waiting = tx_expect.size();
            if (waiting < 5)
                fail($sformatf("car_reset_override: round %0d, only %0d frames waiting at the end of the car reset",
                               round, waiting));

            // first data header after the reset
            first_carrier = -1;
            first_seq     = -1;
            first_after   = 0;
            while (first_carrier < 0 && core_cycle < released + 2 * timeout_effective()) begin
                @(posedge clk_car_out[0]) #1;
                for (int k = 0; k < 4; k++)
                    if (tx_valid[k] && tx_sof[k] && tx_data[k][17:16] != KIND_IDLE
                        && (first_carrier < 0 || seq_later(first_seq, tx_data[k][31:20]))) begin
                        first_carrier = k;
                        first_seq     = tx_data[k][31:20];
                        first_after   = core_cycle - released;
                    end
            end
            if (first_carrier < 0)
                fail($sformatf("car_reset_override: round %0d, no data header within 2 x TIMEOUT after the car reset",
                               round));

            // past the line delay and the far end's timeout
            wait_core(timeout_effective() + 4 * 240 + 1000);
            read_rx_counts(counts_after);
            $display("car_reset_override: round %0d, rst_car_n low %0d core cycles from phase %0d, %0d frames waiting; first data header on car%0d, SEQ %0d, %0d core cycles after the release; RX_SKIPPED +%0d, RX_DROPPED +%0d, RX_BAD +%0d, RX_CTX_MISS +%0d",
                     round, length, phase, waiting, first_carrier, first_seq, first_after,
                     counts_after.skipped - counts_before.skipped, counts_after.dropped - counts_before.dropped,
                     counts_after.bad - counts_before.bad, counts_after.context_miss - counts_before.context_miss);
        end

        drain(80000);
        report_frames("car_reset_override");
        snapshot();
        counter_within(REG_TX_FRAMES, tx_frames_expected, tx_frames_expected, "TX_FRAMES");
        counter_within(REG_TX_DROPPED, 0, 0, "TX_DROPPED");
        counter_within(REG_RX_FRAMES, frames_out, frames_out, "RX_FRAMES");
        counter_within(REG_RX_RESTARTS, 0, 1, "RX_RESTARTS");
    endtask
