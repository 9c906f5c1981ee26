// ===========================================================================
// lag_tb.sv - self-checking testbench of the aggregation engine
// ===========================================================================

`timescale 1ns/1ps

module lag_tb;

    import lag_tb_pkg::*;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    real    period_ns;
    string  test_name;
    string  inject;
    bit     trace;
    string  checks_file;
    string  frames_file;
    logic   clk_core;
    logic   scan_clk;
    logic   rst_n;
    // outputs are judged only once reset has acted, since the start state is random
    bit     reset_acted = 1'b0;
    logic   rst_core_n;
    logic   rst_cfg_n;
    logic   rst_car_n;

    initial begin
        period_ns = 8.333;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_core = 1'b0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // the scan clock runs, selected only in shift mode
    initial begin
        scan_clk = 1'b0;
        forever #20.0 scan_clk = ~scan_clk;
    end

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [63:0] s_axis_tdata;
    logic [7:0]  s_axis_tkeep;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire  [7:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready;

    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    wire         s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    logic        s_axil_rready;
    wire         clk_cfg_out;

    wire  [31:0] tx_data  [4];
    wire         tx_valid [4];
    wire         tx_sof   [4];
    logic [31:0] rx_data  [4];
    logic        rx_valid [4];
    logic        rx_sof   [4];
    logic [7:0]  cap      [4];
    wire  [3:0]  clk_car_out;
    logic        test_mode;
    logic        scan_en;
    wire  [7:0]  scan_out;

    lag_top dut (
        .clk_core       (clk_core),
        .rst_n          (rst_n),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .rst_car_n      (rst_car_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .clk_cfg_out    (clk_cfg_out),
        .car0_tx_data   (tx_data[0]),
        .car0_tx_valid  (tx_valid[0]),
        .car0_tx_sof    (tx_sof[0]),
        .car0_rx_data   (rx_data[0]),
        .car0_rx_valid  (rx_valid[0]),
        .car0_rx_sof    (rx_sof[0]),
        .car0_cap       (cap[0]),
        .car1_tx_data   (tx_data[1]),
        .car1_tx_valid  (tx_valid[1]),
        .car1_tx_sof    (tx_sof[1]),
        .car1_rx_data   (rx_data[1]),
        .car1_rx_valid  (rx_valid[1]),
        .car1_rx_sof    (rx_sof[1]),
        .car1_cap       (cap[1]),
        .car2_tx_data   (tx_data[2]),
        .car2_tx_valid  (tx_valid[2]),
        .car2_tx_sof    (tx_sof[2]),
        .car2_rx_data   (rx_data[2]),
        .car2_rx_valid  (rx_valid[2]),
        .car2_rx_sof    (rx_sof[2]),
        .car2_cap       (cap[2]),
        .car3_tx_data   (tx_data[3]),
        .car3_tx_valid  (tx_valid[3]),
        .car3_tx_sof    (tx_sof[3]),
        .car3_rx_data   (rx_data[3]),
        .car3_rx_valid  (rx_valid[3]),
        .car3_rx_sof    (rx_sof[3]),
        .car3_cap       (cap[3]),
        .clk_car_out    (clk_car_out),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // =======================================================================
    // Verdict
    // =======================================================================

    int errors;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 40)
            $display("ERROR %0d ns: %s", $time, what);
    endfunction

    task automatic finish_run();
        overdue_report();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // deterministic generator, the same in every simulator
    int unsigned random_state;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return limit <= 1 ? 0 : int'(random_word() % limit);
    endfunction

    // =======================================================================
    // Time
    // =======================================================================

    longint core_cycle;
    longint car_cycle;

    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    always @(posedge clk_car_out[0])
        car_cycle <= car_cycle + 1;

    task automatic wait_core(input longint count);
        repeat (count) @(posedge clk_core) #1;
    endtask

    task automatic wait_car(input longint count);
        repeat (count) @(posedge clk_car_out[0]) #1;
    endtask

    // wait for the core edge that is phase cycles after a rising clk_car edge
    task automatic wait_car_phase(input int phase);
        @(posedge clk_car_out[0]) #1;
        repeat (phase) @(posedge clk_core) #1;
    endtask

    // =======================================================================
    // Settings as written
    // =======================================================================

    int set_min_code;
    int set_timeout;
    int timeout_floors [256];
    int set_refresh;
    int set_weight   [4];
    int set_override [4];
    int code_now     [4];
    longint rate_free_until;
    int code_history [4][8];
    longint code_changed_car [4];
    longint warm_until       [4];

    // lowest and highest code of the last cycles, for checks that must not fire early
    function automatic int code_min(input int k);
        int lowest;
        lowest = 255;
        for (int i = 0; i < 8; i++)
            if (code_history[k][i] < lowest)
                lowest = code_history[k][i];
        return lowest;
    endfunction

    function automatic int code_max(input int k);
        int highest;
        highest = 0;
        for (int i = 0; i < 8; i++)
            if (code_history[k][i] > highest)
                highest = code_history[k][i];
        return highest;
    endfunction

    function automatic int min_code_effective();
        return set_min_code == 0 ? 1 : set_min_code;
    endfunction

    // TIMEOUT in use, raised to the floor of MIN_CODE
    function automatic int timeout_effective();
        int floor;
        floor = timeout_floors[min_code_effective()];
        return set_timeout < floor ? floor : set_timeout;
    endfunction

    function automatic int bench_code(input int k);
        return effective_code(cap[k], set_weight[k], set_override[k]);
    endfunction

    function automatic void settings_default();
        int used;
        used = timeout_effective();
        set_min_code = 16;
        set_timeout  = 1140;
        timeout_moving(used);
        set_refresh  = 12000;
        for (int k = 0; k < 4; k++) begin
            set_weight[k]   = 255;
            set_override[k] = 0;
        end
    endfunction

    // =======================================================================
    // Carrier links
    // =======================================================================

    typedef struct {
        bit          valid;
        bit          sof;
        logic [31:0] data;
        int          segment;
    } link_word;

    link_word line_store [4][1024];
    int       line_position [4];
    int       line_delay [4];
    bit       line_from_generator [4];
    bit       line_mute [4];
    int       line_flips [4];
    link_word rx_word [4];

    // =======================================================================
    // Scoreboard
    // =======================================================================

    frame_item expected_queue[$];
    bytes_t    output_pending[$];
    bit        output_pending_cut[$];
    int        frames_delivered;
    int        frames_cut;
    int        frames_dropped;
    int        frames_out;
    int        frames_closed;
    int        tails_discarded;
    bit        frame_done_uid[int];
    int        frames_lost_uid[$];

    function automatic void scoreboard_push(input frame_item item);
        expected_queue.push_back(item);
        scoreboard_match();
    endfunction

    function automatic string frame_text(input bytes_t data);
        string text;
        text = $sformatf("%0d bytes:", data.size());
        for (int i = 0; i < data.size() && i < 24; i++)
            text = {text, $sformatf(" %02x", data[i])};
        return text;
    endfunction

    function automatic void scoreboard_match();
        frame_item head;
        bytes_t    data;
        bit        found;
        while (output_pending.size() > 0 && expected_queue.size() > 0) begin
            data  = output_pending[0];
            head  = expected_queue[0];
            if (bytes_equal(data, head.data)) begin
                void'(expected_queue.pop_front());
                void'(output_pending.pop_front());
                void'(output_pending_cut.pop_front());
                head.delivered = 1;
                frame_done_uid[head.uid] = 1;
                frames_delivered++;
            end else if (head.may_drop && bytes_prefix(data, head.data)) begin
                void'(expected_queue.pop_front());
                void'(output_pending.pop_front());
                void'(output_pending_cut.pop_front());
                frames_cut++;
                frames_lost_uid.push_back(head.uid);
            end else if (head.may_drop) begin
                void'(expected_queue.pop_front());
                frames_dropped++;
                frames_lost_uid.push_back(head.uid);
            end else begin
                found = 0;
                foreach (expected_queue[i])
                    if (!found && i > 0 && bytes_equal(data, expected_queue[i].data))
                        found = 1;
                if (found) begin
                    fail($sformatf("m_axis: frame %0d lost (%s)", head.uid, frame_text(head.data)));
                    void'(expected_queue.pop_front());
                end else begin
                    fail($sformatf("m_axis: frame %s does not match expected frame %0d (%s)",
                                   frame_text(data), head.uid, frame_text(head.data)));
                    void'(output_pending.pop_front());
                    void'(output_pending_cut.pop_front());
                end
            end
        end
    endfunction

    function automatic int scoreboard_owed();
        int owed;
        owed = output_pending.size();
        foreach (expected_queue[i])
            if (!expected_queue[i].may_drop)
                owed++;
        return owed;
    endfunction

    // every frame still queued may now be lost
    function automatic void scoreboard_lossy();
        foreach (expected_queue[i])
            expected_queue[i].may_drop = 1;
    endfunction

    // =======================================================================
    // Ethernet in
    // =======================================================================

    frame_item source_queue[$];
    frame_item source_frame;
    int        source_beat;
    int        source_gap_percent;
    bit        source_auto;
    int        source_length_min;
    int        source_length_max;
    int        source_flows;
    int        source_flow_base;
    int        source_flow_list[$];
    bit        source_in_turn;
    int        source_turn;
    bit        source_unique;
    bit        source_tagged;
    int        source_sent;
    int        frame_uid;
    int        tx_frames_expected;
    int        tx_dropped_expected;
    int        tx_resets_seen;
    frame_item tx_expect[$];
    bit        source_hold;

    function automatic frame_item new_frame(input bytes_t data);
        frame_item item;
        frame_uid++;
        item = new(frame_uid, data);
        return item;
    endfunction

    function automatic frame_item auto_frame();
        int     flow;
        int     length;
        longint da;
        longint sa;
        bytes_t data;
        length = source_length_min + random_below(source_length_max - source_length_min + 1);
        if (source_flow_list.size() > 0 && source_in_turn) begin
            flow = source_flow_list[source_turn % source_flow_list.size()];
            source_turn++;
        end else if (source_flow_list.size() > 0) begin
            flow = source_flow_list[random_below(source_flow_list.size())];
        end else if (source_unique) begin
            flow = 4096 + frame_uid;
        end else begin
            flow = source_flow_base + random_below(source_flows);
        end
        da = 64'h0000_0200_0010_0000 + flow;
        sa = 64'h0000_0200_0020_0000 + (flow * 3);
        if (source_tagged)
            data = make_tagged(da, sa, random_below(16), 16 + (flow % 4000), 16'h0800, length, frame_uid + 1);
        else
            data = make_tagged(da, sa, 0, 0, 16'h0800, length, frame_uid + 1);
        if (!source_tagged) begin
            data[12] = 8'h08;
            data[13] = 8'h00;
        end
        return new_frame(data);
    endfunction

    function automatic void source_start_frame();
        if (source_queue.size() == 0 && source_auto)
            source_queue.push_back(auto_frame());
        if (source_queue.size() > 0 && !source_hold) begin
            source_frame = source_queue.pop_front();
            source_beat  = 0;
        end
    endfunction

    // a frame taken whole is owed on the carriers
    function automatic void frame_accepted(input frame_item item);
        item.accepted_cycle = core_cycle;
        if (trace)
            $display("%0d ns: s_axis frame %0d, %0d bytes", $time, item.uid, item.data.size());
        source_sent++;
        if (item.data.size() > 1536) begin
            tx_dropped_expected++;
        end else begin
            tx_frames_expected++;
            tx_expect.push_back(item);
        end
    endfunction

    function automatic void drive_beat();
        logic [63:0] data;
        logic [7:0]  keep;
        int          base;
        data = '0;
        keep = '0;
        base = source_beat * 8;
        for (int i = 0; i < 8; i++) begin
            if (base + i < source_frame.data.size()) begin
                data[8*i +: 8] = source_frame.data[base + i];
                keep[i]        = 1'b1;
            end
        end
        s_axis_tdata  <= data;
        s_axis_tkeep  <= keep;
        s_axis_tlast  <= (base + 8 >= source_frame.data.size());
        s_axis_tvalid <= 1'b1;
    endfunction

    bit source_tail_cut;

    always @(posedge clk_core) begin
        if (s_axis_tvalid && s_axis_tready && source_frame != null) begin
            if (s_axis_tlast) begin
                if (!source_tail_cut)
                    frame_accepted(source_frame);
                else
                    tails_discarded++;
                source_tail_cut = 0;
                source_frame    = null;
            end else begin
                source_beat++;
            end
        end
        if (source_frame == null && random_below(100) >= source_gap_percent)
            source_start_frame();
        if (source_frame != null)
            drive_beat();
        else
            s_axis_tvalid <= 1'b0;
    end

    // =======================================================================
    // Ethernet out
    // =======================================================================

    int     sink_ready_percent;
    bytes_t sink_frame;
    bit     sink_open;
    bit     sink_close_owed;
    bit     sink_held;
    logic [63:0] sink_held_data;
    logic [7:0]  sink_held_keep;
    logic        sink_held_last;
    bit     sink_check_reset;
    bit     core_reset_stage1;
    bit     core_reset_stage2;

    // The core domain takes rst_core_n through two clk_core registers and rst_n
    // at once. A beat not yet taken may vanish as soon as that reset acts.
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_stage1 <= 1'b0;
            core_reset_stage2 <= 1'b0;
        end else begin
            core_reset_stage1 <= rst_core_n;
            core_reset_stage2 <= core_reset_stage1;
        end
    end

    function automatic bit keep_good(input logic [7:0] keep, input logic last);
        if (!last)
            return keep == 8'hFF;
        for (int i = 0; i < 8; i++)
            if (keep == 8'((1 << (i + 1)) - 1))
                return 1;
        return 0;
    endfunction

    always @(posedge clk_core) begin
        if (sink_check_reset && m_axis_tvalid)
            fail("m_axis_tvalid high while the core domain is in reset");
        if (sink_check_reset && s_axis_tready)
            fail("s_axis_tready high while the core domain is in reset");

        if (sink_held && rst_n && core_reset_stage2 && !test_mode && reset_acted) begin
            if (!m_axis_tvalid || m_axis_tdata != sink_held_data || m_axis_tkeep != sink_held_keep
                || m_axis_tlast != sink_held_last)
                fail("m_axis: beat changed or withdrawn before it was taken");
        end

        if (m_axis_tvalid && m_axis_tready && !test_mode && reset_acted) begin
            if (sink_close_owed) begin
                sink_close_owed = 0;
                frames_closed++;
                if (m_axis_tkeep != 8'h01 || m_axis_tlast != 1'b1 || m_axis_tdata[7:0] != 8'h00)
                    fail($sformatf("m_axis: first beat after a core reset should close the open frame (keep %02x last %0d data %016x)",
                                   m_axis_tkeep, m_axis_tlast, m_axis_tdata));
                if (m_axis_tkeep == 8'h01 && m_axis_tlast) begin
                    output_pending.push_back(sink_frame);
                    output_pending_cut.push_back(1);
                    frames_out++;
                    sink_frame = {};
                    sink_open  = 0;
                    scoreboard_match();
                end
            end else begin
                if (!keep_good(m_axis_tkeep, m_axis_tlast))
                    fail($sformatf("m_axis: tkeep %02x with tlast %0d", m_axis_tkeep, m_axis_tlast));
                for (int i = 0; i < 8; i++)
                    if (m_axis_tkeep[i])
                        sink_frame.push_back(m_axis_tdata[8*i +: 8]);
                sink_open = 1;
                if (m_axis_tlast) begin
                    if (trace)
                        $display("%0d ns: m_axis %s", $time, frame_text(sink_frame));
                    output_pending.push_back(sink_frame);
                    output_pending_cut.push_back(0);
                    frames_out++;
                    sink_frame = {};
                    sink_open  = 0;
                    scoreboard_match();
                end
            end
        end

        sink_held      = m_axis_tvalid && !m_axis_tready;
        sink_held_data = m_axis_tdata;
        sink_held_keep = m_axis_tkeep;
        sink_held_last = m_axis_tlast;
        m_axis_tready <= (random_below(100) < sink_ready_percent);
    end

    // =======================================================================
    // Transmit monitor
    // =======================================================================

    class segment_item;
        int          seq;
        bit          first;
        bit          last;
        int          kind;
        bit          restart;
        int          length;
        bytes_t      payload;
        bit          abandoned;
        bit          lost;
        int          uid;
        int          carrier;
        longint      cycle;
        logic [31:0] header;
        longint      due_car;
        bit          ended;
    endclass

    segment_item tx_segment [4];
    segment_item tx_pending [int];
    int          tx_next_seq;
    int          tx_highest;
    longint      tx_last_header_car [4];
    longint      tx_segment_end_car [4];
    int          idle_floor [4];
    int          below_headers [4];
    int          tx_first_carrier;
    int          tx_last_carrier;
    int          tx_segments_on [4];
    longint      tx_silent_car [4];
    int          tx_bucket [4];
    int          segment_uid;
    int          tx_segments_seen;
    int          tx_abandoned;
    int          tx_installs_seen;
    int          tx_compressed_seen;
    bit          tx_to_scoreboard;
    bit          tx_vectors;
    longint      restart_from;
    longint      restart_until;
    longint      restart_off_after;
    longint      sweep_end;
    longint      quiet_until;
    longint      lossy_windows[$];
    longint      tx_gap_since;
    // The warm-up check is kept on through the quiet time after a car reset,
    // since a carrier whose code comes from OVERRIDEk sees no code rise there.
    bit          warm_check_held;
    // numbers cut before a car reset whose headers may never leave
    bit          unsent_allowed [int];

    // A number that never went out may have ended one frame or opened the next,
    // so the checker does not know its KIND or where it stood in a frame.
    localparam int KIND_UNKNOWN = -1;

    frame_item    tx_frame;
    bytes_t       tx_carried;
    int           tx_kind;
    int           tx_lost_run;
    bit           tx_damaged;
    bit           tx_have_first;
    int           tx_frame_segments[$];
    logic [31:0]  tx_frame_headers[$];
    context_table tx_table;
    bit           tx_table_known[512];
    int           rx_context_risk[512];
    int           segment_frame[int];

    // =======================================================================
    // Overdue segments
    // =======================================================================

    int          overdue_segments;

    // counted once, when the segment leaves the air or is abandoned
    function automatic void segment_off_air(input segment_item segment);
        if (segment.ended)
            return;
        segment.ended = 1;
        if (car_cycle > segment.due_car)
            overdue_segments++;
    endfunction

    function automatic void overdue_report();
        $display("overdue pause: %0d segments overdue", overdue_segments);
    endfunction

    function automatic bit cycle_lossy(input longint cycle);
        for (int i = 0; i + 1 < lossy_windows.size(); i += 2)
            if (cycle >= lossy_windows[i] && cycle <= lossy_windows[i + 1])
                return 1;
        return 0;
    endfunction

    // frames whose segments went out in the window, before or after now, may be lost
    function automatic void mark_lossy(input longint first_cycle, input longint last_cycle);
        lossy_windows.push_back(first_cycle);
        lossy_windows.push_back(last_cycle);
        foreach (expected_queue[i])
            if (expected_queue[i].sent_cycle >= first_cycle)
                frame_at_risk(expected_queue[i]);
    endfunction

    // a frame that may be lost takes the context of its install with it
    function automatic void frame_at_risk(input frame_item item);
        item.may_drop = 1;
        if (item.kind == KIND_INSTALL && tx_to_scoreboard)
            rx_context_risk[item.ident & 16'h1FF] = (item.ident >> 9) & 7;
    endfunction

    // after an RX table reset every flow must install again
    function automatic void rx_context_lost();
        for (int i = 0; i < 512; i++)
            rx_context_risk[i] = -2;
    endfunction

    function automatic void tx_monitor_reset();
        for (int k = 0; k < 4; k++) begin
            if (tx_segment[k] != null) begin
                segment_off_air(tx_segment[k]);
                tx_abandoned++;
            end
            tx_segment[k] = null;
        end
        tx_pending.delete();
        for (int k = 0; k < 4; k++)
            idle_floor[k] = -1;
        tx_first_carrier = -1;
        tx_next_seq = 0;
        tx_highest  = 4095;
        // a frame half sent may already be coming out, cut
        if (tx_frame != null) begin
            tx_frame.may_drop = 1;
            if (tx_to_scoreboard)
                scoreboard_push(tx_frame);
        end
        tx_frame    = null;
        tx_lost_run = 0;
        tx_expect.delete();
        tx_table.clear();
        for (int i = 0; i < 512; i++)
            tx_table_known[i] = 1;
        rx_context_lost();
    endfunction

    function automatic void tx_frame_finish();
        bytes_t model_carried;
        int     model_kind;
        int     ident;
        int     index;
        int     generation;
        bit     strict;
        frame_item item;

        item = tx_frame;
        item.kind = tx_kind;
        item.sent_cycle = core_cycle;
        if (tx_carried.size() >= 2)
            ident = {tx_carried[0], tx_carried[1]};
        else
            ident = 0;
        item.ident = ident;

        if (tx_kind == KIND_INSTALL)
            tx_installs_seen++;
        if (tx_kind == KIND_COMPRESSED)
            tx_compressed_seen++;

        // encoding of the frame against the model table
        if (!tx_have_first) begin
            if (eligible(item.data) && (tx_kind == KIND_INSTALL || tx_kind == KIND_UNKNOWN)) begin
                index = frame_index(item.data);
                tx_table_known[index]  = 0;
                rx_context_risk[index] = -2;
            end
        end else if (!eligible(item.data)) begin
            if (tx_kind != KIND_PLAIN)
                fail($sformatf("TX: frame %0d is not eligible but was sent with kind %0d", item.uid, tx_kind));
            else if (!tx_damaged && !bytes_equal(tx_carried, item.data))
                fail($sformatf("TX: plain frame %0d carried as %s", item.uid, frame_text(tx_carried)));
        end else begin
            index      = frame_index(item.data) ^ (inject == "hash");
            generation = (ident >> 9) & 7;
            strict     = tx_table_known[index];
            if (tx_kind == KIND_PLAIN) begin
                fail($sformatf("TX: eligible frame %0d sent plain", item.uid));
            end else if ((ident & 16'h1FF) != index) begin
                fail($sformatf("TX: frame %0d has index %0d, hash gives %0d", item.uid, ident & 16'h1FF, index));
            end else if ((ident >> 12) != (item.data[14] >> 4)) begin
                fail($sformatf("TX: frame %0d carries PCP and DEI %0x, frame has %0x", item.uid, ident >> 12, item.data[14] >> 4));
            end else if (tx_kind == KIND_INSTALL) begin
                if (strict && generation != (tx_table.generation[index] + 1) % 8 && tx_table.generation[index] >= 0)
                    fail($sformatf("TX: install of frame %0d has GEN %0d after GEN %0d", item.uid, generation,
                                   tx_table.generation[index]));
                if (strict && tx_table.hit(item.data) && set_refresh == 0)
                    fail($sformatf("TX: frame %0d installed although its entry is valid and the sweep is off", item.uid));
                tx_table.valid[index]      = 1;
                tx_table.generation[index] = generation;
                tx_table.key[index]        = header_key(item.data);
                tx_table_known[index]      = 1;
                model_carried = item.data;
                model_carried.push_front(ident[7:0]);
                model_carried.push_front(ident[15:8]);
                if (!tx_damaged && !bytes_equal(tx_carried, model_carried))
                    fail($sformatf("TX: install frame %0d carried as %s", item.uid, frame_text(tx_carried)));
            end else begin
                if (strict && !tx_table.hit(item.data))
                    fail($sformatf("TX: frame %0d sent compressed without a valid matching entry", item.uid));
                if (strict && generation != tx_table.generation[index])
                    fail($sformatf("TX: frame %0d compressed with GEN %0d, entry has GEN %0d", item.uid, generation,
                                   tx_table.generation[index]));
                model_carried = frame_slice(item.data, 18, item.data.size() - 18);
                model_carried.push_front(ident[7:0]);
                model_carried.push_front(ident[15:8]);
                if (!tx_damaged && !bytes_equal(tx_carried, model_carried))
                    fail($sformatf("TX: compressed frame %0d carried as %s", item.uid, frame_text(tx_carried)));
            end

            // whether the receiver can still restore this flow
            if (tx_kind == KIND_INSTALL)
                rx_context_risk[index] = (tx_damaged || item.may_drop) ? generation : -1;
            if (tx_kind == KIND_COMPRESSED && (rx_context_risk[index] == -2 || rx_context_risk[index] == generation))
                item.may_drop = 1;
        end

        if (tx_vectors)
            vector_compare(item, tx_carried, tx_kind);

        if (tx_damaged)
            item.may_drop = 1;
        if (trace)
            $display("%0d ns: TX frame %0d kind %0d ident %04x, %0d segments, damaged %0d, may drop %0d", $time, item.uid,
                     tx_kind, ident, tx_frame_segments.size(), tx_damaged, item.may_drop);
        foreach (tx_frame_segments[i])
            segment_frame[tx_frame_segments[i]] = item.uid;
        if (tx_to_scoreboard)
            scoreboard_push(item);
        tx_frame = null;
    endfunction

    bit lossy_gap_seen;

    // the payload can start this frame, as plain, install or compressed
    function automatic bit first_payload_fits(input frame_item item, const ref bytes_t payload);
        bit plain;
        bit install;
        bit compressed;
        plain      = 1;
        install    = payload.size() > 2;
        compressed = payload.size() > 2 && item.data.size() > 18;
        for (int i = 0; i < payload.size(); i++) begin
            if (i >= item.data.size() || payload[i] != item.data[i])
                plain = 0;
            if (i >= 2 && (i - 2 >= item.data.size() || payload[i] != item.data[i - 2]))
                install = 0;
            if (i >= 2 && (i + 16 >= item.data.size() || payload[i] != item.data[i + 16]))
                compressed = 0;
        end
        return plain || install || compressed;
    endfunction

    function automatic void tx_take(input segment_item segment);
        bit lossy;
        lossy = cycle_lossy(segment.cycle) || segment.abandoned || segment.lost;

        if (segment.first) begin
            if (tx_frame != null) begin
                if (!tx_damaged)
                    fail($sformatf("TX: segment %0d starts a frame before frame %0d ended", segment.seq, tx_frame.uid));
                tx_damaged = 1;
                tx_frame_finish();
            end
            if (tx_expect.size() == 0) begin
                fail($sformatf("TX: segment %0d starts a frame that was never sent", segment.seq));
                return;
            end
            // frames whose every segment was lost before its header went out
            if (lossy_gap_seen) begin
                for (int i = 1; i < 4 && i < tx_expect.size(); i++) begin
                    if (!first_payload_fits(tx_expect[0], segment.payload) && first_payload_fits(tx_expect[i], segment.payload)) begin
                        repeat (i) begin
                            // its install, if it was one, is unknown at both ends
                            if (eligible(tx_expect[0].data)) begin
                                tx_table_known[frame_index(tx_expect[0].data)]  = 0;
                                rx_context_risk[frame_index(tx_expect[0].data)] = -2;
                            end
                            tx_expect[0].may_drop = 1;
                            if (tx_to_scoreboard)
                                scoreboard_push(tx_expect[0]);
                            void'(tx_expect.pop_front());
                        end
                        break;
                    end
                end
                lossy_gap_seen = 0;
            end
            tx_frame = tx_expect.pop_front();
            tx_carried = {};
            tx_kind    = segment.kind;
            tx_damaged = 0;
            // a first segment abandoned before two payload bytes leaves the ID unknown
            tx_have_first = !segment.abandoned || segment.payload.size() >= 2;
            tx_frame_segments = {};
            tx_frame_headers  = {};
        end else if (tx_frame == null || (tx_lost_run >= 2 && !segment.lost && tx_kind != KIND_UNKNOWN
                                          && segment.kind != tx_kind)) begin
            // The start of this frame was lost, so it is the next one owed. Two
            // lost numbers can hold the end of the open frame and the start of
            // another, and a segment of another kind then belongs to that one.
            if (!lossy)
                fail($sformatf("TX: segment %0d continues no frame", segment.seq));
            if (tx_frame != null)
                tx_frame_finish();
            if (tx_expect.size() == 0)
                return;
            tx_frame = tx_expect.pop_front();
            tx_carried = {};
            tx_kind    = segment.kind;
            tx_damaged = 1;
            tx_have_first = 0;
            tx_frame_segments = {};
            tx_frame_headers  = {};
        end

        // a frame opened by a lost number takes the kind of its first segment seen
        if (segment.lost) begin
            tx_lost_run++;
        end else begin
            tx_lost_run = 0;
            if (tx_kind == KIND_UNKNOWN)
                tx_kind = segment.kind;
            if (segment.kind != tx_kind)
                fail($sformatf("TX: segment %0d has kind %0d in a frame of kind %0d", segment.seq, segment.kind, tx_kind));
        end
        foreach (segment.payload[i])
            tx_carried.push_back(segment.payload[i]);
        tx_frame_segments.push_back(segment.uid);
        tx_frame_headers.push_back(segment.header);
        if (lossy)
            tx_damaged = 1;
        if (segment.last)
            tx_frame_finish();
    endfunction

    function automatic void tx_drain();
        segment_item segment;
        while (tx_pending.exists(tx_next_seq)) begin
            segment = tx_pending[tx_next_seq];
            tx_pending.delete(tx_next_seq);
            tx_take(segment);
            tx_next_seq = seq_add(tx_next_seq, 1);
            tx_gap_since = car_cycle;
        end
    endfunction

    // a number that never appeared, so its frame lost a piece
    function automatic void tx_gap_check();
        segment_item segment;
        int          slowest;
        bit          unsent;
        if (tx_pending.size() == 0) begin
            tx_gap_since = car_cycle;
            return;
        end
        // a cut segment waits behind its carrier's current one, at that carrier's code
        slowest = 255;
        for (int k = 0; k < 4; k++)
            if (code_now[k] > 0 && code_now[k] < slowest)
                slowest = code_now[k];
        unsent = unsent_allowed.exists(tx_next_seq);
        if (car_cycle - tx_gap_since < ((cycle_lossy(core_cycle) || unsent) ? 100 : 300) + 66 * 255 / slowest)
            return;
        if (!cycle_lossy(core_cycle) && !unsent)
            fail($sformatf("TX: number %0d never sent while %0d later segments are done", tx_next_seq, tx_pending.size()));
        unsent_allowed.delete(tx_next_seq);
        lossy_gap_seen = 1;
        segment = new();
        segment.seq  = tx_next_seq;
        segment.lost = 1;
        segment.uid  = 0;
        segment.first = 0;
        segment.last  = 0;
        segment.kind  = KIND_UNKNOWN;
        segment.cycle = core_cycle;
        tx_pending[tx_next_seq] = segment;
        tx_drain();
    endfunction

    function automatic void tx_segment_end(input int k);
        segment_item segment;
        segment = tx_segment[k];
        tx_segment[k] = null;
        tx_segment_end_car[k] = car_cycle;
        segment_off_air(segment);
        if (segment.abandoned)
            tx_abandoned++;
        if (tx_pending.exists(segment.seq)) begin
            fail($sformatf("TX: number %0d sent twice", segment.seq));
            return;
        end
        if (!seq_later(segment.seq, seq_add(tx_next_seq, -1))) begin
            fail($sformatf("TX: number %0d is stale, the next owed is %0d", segment.seq, tx_next_seq));
            return;
        end
        tx_pending[segment.seq] = segment;
        tx_drain();
    endfunction

    function automatic void tx_header(input int k, input logic [31:0] word);
        segment_item segment;
        int seq;
        int kind;
        int length;
        bit restart;
        longint now;

        now     = core_cycle;
        seq     = word[31:20];
        kind    = word[17:16];
        restart = word[15];
        length  = word[14:7];
        tx_last_header_car[k] = car_cycle;

        if (trace)
            $display("%0d ns: TX car%0d header %08x seq %0d first %0d last %0d kind %0d restart %0d length %0d, next owed %0d",
                     $time, k, word, word[31:20], word[19], word[18], word[17:16], word[15], word[14:7], tx_next_seq);
        if (!header_good(word)) begin
            fail($sformatf("TX car%0d: bad header word %08x", k, word));
            return;
        end

        // restart window
        if (now > restart_from + 16 && now < restart_until - 16 && !restart)
            fail($sformatf("TX car%0d: header %08x without RESTART inside the restart window", k, word));
        if (now > restart_off_after + 64 && restart)
            fail($sformatf("TX car%0d: header %08x with RESTART after the restart window", k, word));

        // an idle formed beside a cut may name a number just taken
        if (kind == KIND_IDLE) begin
            if (((seq - tx_highest + 4) & 12'hFFF) > 9)
                if (now > quiet_until)
                    fail($sformatf("TX car%0d: idle carries %0d, the next number is %0d", k, seq, seq_add(tx_highest, 1)));
            idle_floor[k] = seq_add(seq, inject == "idle" ? 5 : 0);
            return;
        end

        // an idle promised that this carrier brings no lower number
        if (idle_floor[k] >= 0 && seq_later(idle_floor[k], seq) && now > quiet_until)
            fail($sformatf("TX car%0d: segment %0d after an idle that carried %0d", k, seq, idle_floor[k]));
        idle_floor[k] = -1;

        // no new segment while another carrier's segment is overdue. The check
        // allows 6 clk_car cycles and two word times of this carrier past the
        // overdue point. The two word times are a slack that an earlier design,
        // which cut segments sooner, needed. A header leaves at most two clk_car
        // cycles after its cut, well within it. The exact rule at the cut is an
        // assertion in the scheduler.
        for (int other = 0; other < 4; other++)
            if (other != k && tx_segment[other] != null && now > quiet_until)
                if (!tx_segment[other].ended
                    && car_cycle > tx_segment[other].due_car + 6 + 2 * 255 / (code_min(k) > 0 ? code_min(k) : 1))
                    fail($sformatf("TX car%0d: segment %0d started while car%0d's segment %0d is %0d cycles overdue", k, seq,
                                   other, tx_segment[other].seq, car_cycle - tx_segment[other].due_car));

        if (now < warm_until[k] - 8 && (now > quiet_until || warm_check_held))
            fail($sformatf("TX car%0d: segment %0d sent during warm-up (%0d cycles early)", k, seq, warm_until[k] - now));

        // below MIN_CODE only the segments cut before the code fell may follow
        if (below_headers[k] >= 0 && now > quiet_until) begin
            below_headers[k]++;
            if (below_headers[k] > 2)
                fail($sformatf("TX car%0d: segment %0d taken at code %0d, below MIN_CODE %0d", k, seq, code_now[k],
                               min_code_effective()));
        end

        // length against the code, when the code has been steady
        if (!word[18] && car_cycle - code_changed_car[k] > 64 && length != segment_size(code_now[k]))
            fail($sformatf("TX car%0d: segment %0d is %0d bytes long at code %0d", k, seq, length, code_now[k]));
        if (car_cycle - code_changed_car[k] > 64 && length > segment_size(code_now[k]))
            fail($sformatf("TX car%0d: segment %0d is %0d bytes long, over S(%0d)", k, seq, length, code_now[k]));

        if (seq_later(seq, tx_highest))
            tx_highest = seq;
        unsent_allowed.delete(seq);
        if (tx_first_carrier < 0)
            tx_first_carrier = k;
        tx_last_carrier = k;
        tx_segments_on[k]++;
        tx_segments_seen++;
        segment_uid++;
        segment = new();
        segment.seq     = seq;
        segment.first   = word[19];
        segment.last    = word[18];
        segment.kind    = kind;
        segment.restart = restart;
        segment.length  = length;
        segment.uid     = segment_uid;
        segment.carrier = k;
        segment.cycle   = now;
        segment.header  = word;
        segment.due_car = car_cycle + 8 + ((length + 3) / 4 + 1) * 255 / (code_max(k) > 0 ? code_max(k) : 1);
        if (car_cycle - code_changed_car[k] < 64)
            segment.due_car = car_cycle + 100000;
        if (inject == "overdue")
            segment.due_car -= 30;
        segment.ended   = 0;
        segment.abandoned = 0;
        segment.lost    = 0;
        tx_segment[k]   = segment;
    endfunction

    function automatic void tx_word(input int k, input bit valid, input bit sof, input logic [31:0] word);
        segment_item segment;
        int count;
        segment = tx_segment[k];
        if (!valid) begin
            // a silent carrier at code 0 has abandoned its segment
            if (segment != null && code_now[k] == 0 && car_cycle - tx_silent_car[k] > 24) begin
                segment.abandoned = 1;
                tx_segment_end(k);
            end
            return;
        end
        tx_silent_car[k] = car_cycle;
        if (sof) begin
            if (segment != null) begin
                segment.abandoned = 1;
                tx_segment_end(k);
            end
            tx_header(k, word);
            return;
        end
        if (segment == null) begin
            if (core_cycle > quiet_until)
                fail($sformatf("TX car%0d: word %08x outside a segment", k, word));
            return;
        end
        count = segment.length - segment.payload.size();
        for (int i = 0; i < 4; i++) begin
            if (i < count)
                segment.payload.push_back(word[8*i +: 8]);
            else if (word[8*i +: 8] != 8'h00)
                fail($sformatf("TX car%0d: segment %0d has padding %08x", k, segment.seq, word));
        end
        if (segment.payload.size() >= segment.length)
            tx_segment_end(k);
    endfunction

    // =======================================================================
    // Vector frames
    // =======================================================================

    logic [63:0]  frame_vectors [0:16383];
    logic [175:0] check_vectors [0:63];
    int           vector_seq_base;

    class vector_expect;
        bytes_t      carried;
        int          kind;
        int          ident;
        logic [31:0] headers[$];
    endclass

    vector_expect vector_of [int];
    int           vectors_compared;

    function automatic void vector_compare(input frame_item item, input bytes_t carried, input int kind);
        vector_expect expect_item;
        logic [31:0]  seen;
        logic [31:0]  wanted;
        if (!vector_of.exists(item.uid))
            return;
        expect_item = vector_of[item.uid];
        vectors_compared++;
        if (kind != expect_item.kind)
            fail($sformatf("vectors: frame %0d sent with kind %0d, model says %0d", item.uid, kind, expect_item.kind));
        if (!bytes_equal(carried, expect_item.carried))
            fail($sformatf("vectors: frame %0d carried as %s, model says %s", item.uid, frame_text(carried),
                           frame_text(expect_item.carried)));
        if (tx_frame_headers.size() != expect_item.headers.size())
            fail($sformatf("vectors: frame %0d in %0d segments, model says %0d", item.uid, tx_frame_headers.size(),
                           expect_item.headers.size()));
        foreach (tx_frame_headers[i]) begin
            if (i >= expect_item.headers.size())
                break;
            seen   = tx_frame_headers[i];
            wanted = expect_item.headers[i];
            wanted = header_word(seq_add(wanted[31:20], vector_seq_base), wanted[19], wanted[18], wanted[17:16], seen[15], wanted[14:7]);
            if (seen != wanted)
                fail($sformatf("vectors: frame %0d segment %0d header %08x, model says %08x", item.uid, i, seen, wanted));
        end
    endfunction

    // the package's checks against the model's own vectors
    task automatic check_vectors_run();
        bytes_t       data;
        logic [175:0] line;
        int           count;
        $readmemh(checks_file, check_vectors);
        count = 0;
        for (int n = 0; n < 64; n++) begin
            line = check_vectors[n];
            if ($isunknown(line)) begin
                fail($sformatf("checks file: line %0d missing", n));
                continue;
            end
            data = {};
            for (int i = 15; i >= 0; i--)
                data.push_back(line[48 + 8*i +: 8]);
            if (crc9(data) != line[40:32])
                fail($sformatf("checks file: line %0d CRC-9 %03x, model says %03x", n, crc9(data), line[40:32]));
            if (crc7(line[31:7]) != line[6:0])
                fail($sformatf("checks file: line %0d CRC-7 %02x, model says %02x", n, crc7(line[31:7]), line[6:0]));
            count++;
        end
        if (count != 64)
            fail("checks file: incomplete");
    endtask

    task automatic load_frame_vectors(output int count);
        int          position;
        logic [63:0] record;
        int          in_length;
        int          out_length;
        int          segments;
        bytes_t      data;
        vector_expect expect_item;
        frame_item   item;

        for (int i = 0; i < 16384; i++)
            frame_vectors[i] = 'x;
        $readmemh(frames_file, frame_vectors);
        position = 0;
        count    = 0;
        forever begin
            record = frame_vectors[position];
            if ($isunknown(record)) begin
                fail("frames file: unreadable or cut short");
                return;
            end
            if (record[63:56] == 8'hF2)
                break;
            if (record[63:56] != 8'hF1) begin
                fail($sformatf("frames file: no record at word %0d", position));
                return;
            end
            in_length  = record[47:32];
            out_length = record[31:16];
            segments   = record[15:8];
            expect_item = new();
            expect_item.kind  = record[55:48];
            expect_item.ident = frame_vectors[position + 1][63:48];
            position += 2;
            data = {};
            for (int i = 0; i < in_length; i++)
                data.push_back(frame_vectors[position + i / 8][8*(i % 8) +: 8]);
            position += (in_length + 7) / 8;
            for (int i = 0; i < out_length; i++)
                expect_item.carried.push_back(frame_vectors[position + i / 8][8*(i % 8) +: 8]);
            position += (out_length + 7) / 8;
            for (int i = 0; i < segments; i++)
                expect_item.headers.push_back(frame_vectors[position + i][31:0]);
            position += segments;
            item = new_frame(data);
            vector_of[item.uid] = expect_item;
            source_queue.push_back(item);
            count++;
        end
    endtask

    // =======================================================================
    // Far-end generator
    // =======================================================================

    link_word     generator_queue [4][$];
    int           generator_pace [4];
    int           generator_credit [4];
    int           generator_reserved [4];
    longint       generator_last_header [4];
    longint       generator_silent_until [4];
    bit           generator_keepalive;
    context_table far_table;
    int           far_seq;
    longint       far_restart_until;
    int           far_risk[512];
    int           far_next_carrier;
    int           far_bad_sent;
    longint       far_lossy_until;
    // the far end's MIN_CODE, 0 for the near end's; only the generator's restart
    // window follows it (its length, and which carriers count as up)
    int           far_min_code;

    localparam int FAULT_NONE         = 0;
    localparam int FAULT_FLIP         = 1;
    localparam int FAULT_CUT_BY_SOF   = 2;
    localparam int FAULT_CUT_BY_SILENCE = 3;
    localparam int FAULT_BAD_LENGTH   = 4;

    function automatic void generator_push(input int k, input bit sof, input logic [31:0] data, input int segment);
        link_word word;
        word.valid   = 1;
        word.sof     = sof;
        word.data    = data;
        word.segment = segment;
        generator_queue[k].push_back(word);
    endfunction

    function automatic void generator_gap(input int k, input int cycles);
        link_word word;
        word.valid   = 0;
        word.sof     = 0;
        word.data    = '0;
        word.segment = 0;
        repeat (cycles) generator_queue[k].push_back(word);
    endfunction

    function automatic bit far_restart_now();
        return core_cycle < far_restart_until;
    endfunction

    // one far-end segment, and whether it will arrive whole
    function automatic bit far_segment(input int k, input int seq, input bit first, input bit last, input int kind,
                                       input bytes_t payload, input int fault);
        logic [31:0] header;
        logic [31:0] word;
        int          words;
        header = header_word(seq, first, last, kind, far_restart_now(), payload.size());
        if (fault == FAULT_FLIP)
            header[20] = ~header[20];
        if (fault == FAULT_BAD_LENGTH)
            header = header_word(seq, first, last, kind, far_restart_now(), 0);
        segment_uid++;
        generator_push(k, 1, header, segment_uid);
        words = (payload.size() + 3) / 4;
        for (int w = 0; w < words; w++) begin
            word = '0;
            for (int i = 0; i < 4; i++)
                if (4*w + i < payload.size())
                    word[8*i +: 8] = payload[4*w + i];
            if ((fault == FAULT_CUT_BY_SOF || fault == FAULT_CUT_BY_SILENCE) && w == 1)
                break;
            generator_push(k, 0, word, segment_uid);
        end
        // the carrier goes inactive at the receiver, so it gets no new segment until it is back
        if (fault == FAULT_CUT_BY_SILENCE) begin
            generator_gap(k, 340);
            generator_silent_until[k] = car_cycle + generator_queue[k].size() + 16;
        end
        if (fault != FAULT_NONE)
            far_bad_sent++;
        return fault == FAULT_NONE;
    endfunction

    function automatic int far_pick_carrier();
        int k;
        for (int step = 0; step < 4; step++) begin
            k = (far_next_carrier + step) % 4;
            if (line_from_generator[k] && generator_pace[k] > 0 && car_cycle > generator_silent_until[k]) begin
                far_next_carrier = (k + 1) % 4;
                return k;
            end
        end
        return 0;
    endfunction

    // a far-end frame, with carrier -1 dealing the segments out in turn
    function automatic frame_item far_frame(input bytes_t data, input int carrier, input int fault, input int fault_segment);
        bytes_t    carried;
        bytes_t    piece;
        int        kind;
        int        ident;
        int        offset;
        int        size;
        int        k;
        int        number;
        int        index;
        int        generation;
        bit        whole;
        frame_item item;

        item  = new_frame(data);
        kind  = far_table.encode(data, carried, ident);
        whole = 1;
        offset = 0;
        number = 0;
        while (offset < carried.size()) begin
            k     = carrier < 0 ? far_pick_carrier() : carrier;
            size  = segment_size(generator_pace[k]);
            piece = frame_slice(carried, offset, size);
            if (!far_segment(k, far_seq, offset == 0, offset + size >= carried.size(), kind, piece,
                             number == fault_segment ? fault : FAULT_NONE))
                whole = 0;
            far_seq = seq_add(far_seq, 1);
            offset += size;
            number++;
        end
        if (kind != KIND_PLAIN) begin
            index      = ident & 16'h1FF;
            generation = (ident >> 9) & 7;
            if (kind == KIND_INSTALL)
                far_risk[index] = (whole && core_cycle >= far_lossy_until) ? -1 : generation;
            else if (far_risk[index] == -2 || far_risk[index] == generation)
                item.may_drop = 1;
        end
        item.may_drop |= !whole || core_cycle < far_lossy_until;
        if (trace)
            $display("%0d ns: far frame %0d kind %0d, %0d bytes, may drop %0d, next number %0d", $time, item.uid, kind,
                     data.size(), item.may_drop, far_seq);
        item.kind  = kind;
        item.ident = ident;
        scoreboard_push(item);
        return item;
    endfunction

    function automatic int far_min_code_effective();
        return far_min_code > 0 ? far_min_code : min_code_effective();
    endfunction

    // TIMEOUT's use at the far end, the same TIMEOUT raised to the floor of its MIN_CODE
    function automatic int far_timeout_effective();
        int floor;
        floor = timeout_floors[far_min_code_effective()];
        return set_timeout < floor ? floor : set_timeout;
    endfunction

    // the far end's window, 2 x TIMEOUT's use + 8 cycles with a carrier up
    function automatic void far_restart();
        far_table.clear();
        far_seq = 0;
        far_restart_until = core_cycle + 2 * far_timeout_effective() + 8;
        far_lossy_until   = core_cycle + 4 * 400;
        for (int i = 0; i < 512; i++)
            far_risk[i] = -2;
    endfunction

    function automatic bit far_carrier_up();
        for (int k = 0; k < 4; k++)
            if (line_from_generator[k] && generator_pace[k] >= far_min_code_effective())
                return 1;
        return 0;
    endfunction

    // The far end's restart window only counts cycles with a carrier at MIN_CODE or above,
    // so its end moves out while every generator carrier is down.
    always @(posedge clk_core)
        if (far_restart_now() && !far_carrier_up())
            far_restart_until++;

    function automatic link_word generator_step(input int k);
        link_word word;
        word.valid   = 0;
        word.sof     = 0;
        word.data    = '0;
        word.segment = 0;
        generator_credit[k] += generator_pace[k];
        if (generator_queue[k].size() > 0 && !generator_queue[k][0].valid) begin
            word = generator_queue[k].pop_front();
        end else if (generator_queue[k].size() > 0 && generator_credit[k] >= 255) begin
            word = generator_queue[k].pop_front();
            generator_credit[k] -= 255;
        end else if (generator_queue[k].size() == 0 && generator_keepalive && generator_pace[k] > 0
                     && car_cycle - generator_last_header[k] >= 64 && generator_credit[k] >= 255) begin
            word.valid = 1;
            word.sof   = 1;
            word.data  = header_word(generator_reserved[k] >= 0 ? generator_reserved[k] : far_seq, 0, 0, KIND_IDLE,
                                     far_restart_now(), 0);
            generator_credit[k] -= 255;
        end
        if (generator_credit[k] > 255)
            generator_credit[k] = 255;
        if (word.valid && word.sof)
            generator_last_header[k] = car_cycle;
        return word;
    endfunction

    // =======================================================================
    // Words per 255 clk_car cycles
    // =======================================================================

    bit     rate_window_on;
    bit     rate_window_word [4][512];
    int     rate_window_code [4][512];
    int     rate_window_count [4];
    longint rate_window_quiet [4];

    // A window is judged 8 cycles after it ends, against the highest code
    // within 8 cycles of it, because the block takes a cap change a few
    // cycles after the pin and a register write a little before the bench's
    // copy. Unlike the bucket check, it also holds across resets.
    function automatic void rate_window_step(input int k);
        int    now;
        int    last;
        int    highest;
        string cycles;

        now = int'(car_cycle % 512);
        rate_window_word[k][now] = tx_valid[k];
        rate_window_code[k][now] = code_history[k][0];
        last = (now + 512 - 8) % 512;
        rate_window_count[k] += rate_window_word[k][last];
        rate_window_count[k] -= rate_window_word[k][(last + 512 - 255) % 512];
        if (!rate_window_on || car_cycle < 512 || car_cycle < rate_window_quiet[k])
            return;
        if (rate_window_count[k] <= rate_window_code[k][last])
            return;

        highest = 0;
        for (int i = 0; i < 255 + 16; i++)
            if (rate_window_code[k][(now + 512 - i) % 512] > highest)
                highest = rate_window_code[k][(now + 512 - i) % 512];
        if (rate_window_count[k] <= highest)
            return;
        cycles = "";
        for (int i = 254; i >= 0; i--)
            if (rate_window_word[k][(last + 512 - i) % 512])
                cycles = {cycles, $sformatf(" %0d", car_cycle - 8 - i)};
        fail($sformatf("TX car%0d: %0d words within 255 clk_car cycles at code %0d, at cycles%s", k,
                       rate_window_count[k], highest, cycles));
        rate_window_quiet[k] = car_cycle + 255;
    endfunction

    // =======================================================================
    // Carrier process
    // =======================================================================

    longint window_from;
    longint window_until;
    longint tx_words_window;
    int     rx_words_of_segment[int];
    bit     link_check_reset;
    int     link_flip_done;
    int     keepalive_slack;

    function automatic void carrier_edge(input int k);
        link_word    source;
        link_word    delayed;
        int          limit;
        int          uid_before;
        int          uid_after;

        // effective code as the bench set it
        for (int i = 7; i > 0; i--)
            code_history[k][i] = code_history[k][i - 1];
        code_history[k][0] = bench_code(k);
        if (code_history[k][0] != code_now[k]) begin
            if (code_now[k] < min_code_effective() && code_history[k][0] >= min_code_effective())
                warm_until[k] = core_cycle + timeout_effective();
            code_now[k] = code_history[k][0];
            code_changed_car[k] = car_cycle;
        end

        // a segment at code 0 is abandoned, so it is not overdue
        if (code_now[k] == 0 && tx_segment[k] != null)
            segment_off_air(tx_segment[k]);

        if (code_max(k) >= min_code_effective() || car_cycle - code_changed_car[k] < 16)
            below_headers[k] = -1;
        else if (below_headers[k] < 0)
            below_headers[k] = 0;

        if (link_check_reset && tx_valid[k])
            fail($sformatf("car%0d_tx_valid high while the carrier domain is in reset", k));

        // pacing at C words in 255 cycles, with a word of slack for the code's crossing
        limit = 0;
        for (int i = 0; i < 8; i++)
            if (code_history[k][i] > limit)
                limit = code_history[k][i];
        tx_bucket[k] += (car_cycle < rate_free_until) ? 255 : (inject == "rate") ? limit / 2 : limit;
        if (tx_bucket[k] > 2 * 255)
            tx_bucket[k] = 2 * 255;
        if (tx_valid[k]) begin
            tx_bucket[k] -= 255;
            if (tx_bucket[k] < 0 && core_cycle > quiet_until) begin
                fail($sformatf("TX car%0d: word over the rate of code %0d", k, code_now[k]));
                tx_bucket[k] = 0;
            end
        end

        rate_window_step(k);

        // keep-alive
        if (tx_segment[k] == null && code_now[k] >= min_code_effective() && car_cycle - code_changed_car[k] > 300
            && core_cycle > quiet_until && core_cycle > warm_until[k] - timeout_effective() + 512
            && car_cycle > (tx_last_header_car[k] + 64 > tx_segment_end_car[k] ? tx_last_header_car[k] + 64 : tx_segment_end_car[k])
                           + 255 / (code_now[k] > 0 ? code_now[k] : 1) + keepalive_slack) begin
            fail($sformatf("TX car%0d: no header for %0d cycles", k, car_cycle - tx_last_header_car[k]));
            tx_last_header_car[k] = car_cycle;
        end

        // transmit monitor
        uid_before = 0;
        if (tx_segment[k] != null)
            uid_before = tx_segment[k].uid;
        tx_word(k, tx_valid[k], tx_sof[k], tx_data[k]);
        uid_after = 0;
        if (tx_segment[k] != null)
            uid_after = tx_segment[k].uid;
        if (k == 0)
            tx_gap_check();
        if (tx_valid[k] && car_cycle >= window_from && car_cycle < window_until)
            tx_words_window++;

        // source of the link
        if (line_from_generator[k]) begin
            source = generator_step(k);
        end else begin
            source.valid   = tx_valid[k];
            source.sof     = tx_sof[k];
            source.data    = tx_data[k];
            source.segment = !tx_valid[k] ? 0 : tx_sof[k] ? uid_after : uid_before;
            // one payload bit flipped on the air, to show that the scoreboard sees it
            if (inject == "payload" && k == 1 && tx_valid[k] && !tx_sof[k] && car_cycle > window_from) begin
                if (tx_segment[k] != null) begin
                    if (tx_segment[k].payload.size() >= 12) begin
                        source.data[5] = ~source.data[5];
                        inject = "";
                        $display("%0d ns: bench: payload bit flipped on car1, word %08x", $time, source.data);
                    end
                end
            end
            if (tx_valid[k] && tx_sof[k] && tx_segment[k] != null && line_flips[k] > 0) begin
                // header corrupted on the air, so the segment is lost at the receiver
                source.data[21] = ~source.data[21];
                tx_segment[k].lost = 1;
                line_flips[k]--;
                link_flip_done++;
            end
        end
        if (line_mute[k])
            source.valid = 0;

        // delay line
        line_store[k][line_position[k]] = source;
        delayed = line_store[k][(line_position[k] - line_delay[k] + 1024) % 1024];
        line_position[k] = (line_position[k] + 1) % 1024;
        rx_word[k] = delayed;
        if (trace && delayed.valid && delayed.sof)
            $display("%0d ns: RX car%0d header %08x seq %0d first %0d last %0d kind %0d restart %0d length %0d", $time, k,
                     delayed.data, delayed.data[31:20], delayed.data[19], delayed.data[18], delayed.data[17:16],
                     delayed.data[15], delayed.data[14:7]);
        rx_valid[k] <= delayed.valid;
        rx_sof[k]   <= delayed.valid && delayed.sof;
        rx_data[k]  <= delayed.valid ? delayed.data : 32'd0;

        if (delayed.valid && delayed.segment > 0 && car_cycle >= window_from && car_cycle < window_until) begin
            if (rx_words_of_segment.exists(delayed.segment))
                rx_words_of_segment[delayed.segment]++;
            else
                rx_words_of_segment[delayed.segment] = 1;
        end
    endfunction

    genvar gk;
    generate
        for (gk = 0; gk < 4; gk++) begin : g_carrier
            always @(posedge clk_car_out[gk])
                if (reset_acted)
                    carrier_edge(gk);
        end
    endgenerate

    // =======================================================================
    // Register port
    // =======================================================================

    localparam int REG_ID             = 12'h000;
    localparam int REG_CONTROL        = 12'h004;
    localparam int REG_STATUS         = 12'h008;
    localparam int REG_MIN_CODE       = 12'h00C;
    localparam int REG_TIMEOUT        = 12'h010;
    localparam int REG_REFRESH        = 12'h014;
    localparam int REG_WEIGHT         = 12'h020;
    localparam int REG_OVERRIDE       = 12'h030;
    localparam int REG_CODE           = 12'h040;
    localparam int REG_TX_FRAMES      = 12'h100;
    localparam int REG_TX_INSTALLS    = 12'h104;
    localparam int REG_TX_COMPRESSED  = 12'h108;
    localparam int REG_TX_DROPPED     = 12'h10C;
    localparam int REG_TX_SEGMENTS    = 12'h110;
    localparam int REG_RX_FRAMES      = 12'h114;
    localparam int REG_RX_SKIPPED     = 12'h118;
    localparam int REG_RX_DROPPED     = 12'h11C;
    localparam int REG_RX_BAD         = 12'h120;
    localparam int REG_RX_CTX_MISS    = 12'h124;
    localparam int REG_RX_RESTARTS    = 12'h128;

    bit cfg_check_reset;

    always @(posedge clk_cfg_out) begin
        if (cfg_check_reset && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
            fail("register port ready or valid while the register domain is in reset");
    end

    task automatic axil_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
        int waited;
        s_axil_awaddr  = address[11:0];
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        s_axil_wvalid  = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
            if (s_axil_awready != s_axil_wready && s_axil_awvalid)
                fail("register port: awready and wready apart");
        end while (!(s_axil_awready && s_axil_wready) && waited < 2000);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (!s_axil_bvalid && waited < 2000);
        response = s_axil_bresp;
        #1;
        s_axil_bready = 1'b0;
        if (waited >= 2000)
            fail($sformatf("register port: write to %03x never answered", address));
    endtask

    task automatic axil_read(input int address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        s_axil_araddr  = address[11:0];
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (!s_axil_arready && waited < 2000);
        #1;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (!s_axil_rvalid && waited < 2000);
        data     = s_axil_rdata;
        response = s_axil_rresp;
        #1;
        s_axil_rready = 1'b0;
        if (waited >= 2000)
            fail($sformatf("register port: read of %03x never answered", address));
    endtask

    // setting writes keep the bench's copy in step
    task automatic write_setting(input int address, input int value);
        logic [1:0] response;
        int         used;
        settings_moving();
        axil_write(address, value, 4'hF, response);
        if (response != 2'b00)
            fail($sformatf("register port: write to %03x answered %0d", address, response));
        used = timeout_effective();
        case (address)
            REG_MIN_CODE: begin
                set_min_code = value & 8'hFF;
                timeout_moving(used);
            end
            REG_TIMEOUT: begin
                set_timeout = value & 16'hFFFF;
                timeout_moving(used);
            end
            REG_REFRESH:  set_refresh  = value & 24'hFFFFFF;
            default: begin
                if (address >= REG_WEIGHT && address < REG_WEIGHT + 16)
                    set_weight[(address - REG_WEIGHT) / 4] = value & 8'hFF;
                if (address >= REG_OVERRIDE && address < REG_OVERRIDE + 16)
                    set_override[(address - REG_OVERRIDE) / 4] = value & 9'h1FF;
            end
        endcase
        settings_moving();
    endtask

    // windows timed by TIMEOUT's use stretch or shrink with it, after a write of TIMEOUT or MIN_CODE
    function automatic void timeout_moving(input int old_value);
        int new_value;
        new_value = timeout_effective();
        if (sweep_end + 2 * new_value < restart_until)
            restart_until = sweep_end + 2 * new_value;
        if (sweep_end + 2 * new_value > restart_off_after)
            restart_off_after = sweep_end + 2 * new_value;
        if (new_value < old_value)
            for (int k = 0; k < 4; k++)
                if (warm_until[k] > core_cycle)
                    warm_until[k] = core_cycle;
    endfunction

    // the block may apply a setting a little before or after the bench's copy changes
    function automatic void settings_moving();
        rate_free_until = car_cycle + 64;
        for (int k = 0; k < 4; k++)
            code_changed_car[k] = car_cycle;
    endfunction

    task automatic read_expect(input int address, input logic [31:0] wanted, input string what);
        logic [31:0] data;
        logic [1:0]  response;
        axil_read(address, data, response);
        if (response != 2'b00)
            fail($sformatf("register %s at %03x answered %0d", what, address, response));
        if (data !== wanted)
            fail($sformatf("register %s at %03x reads %08x, expected %08x", what, address, data, wanted));
    endtask

    task automatic read_register(input int address, output logic [31:0] data);
        logic [1:0] response;
        axil_read(address, data, response);
        if (response != 2'b00)
            fail($sformatf("register at %03x answered %0d", address, response));
    endtask

    task automatic snapshot();
        logic [1:0] response;
        axil_write(REG_CONTROL, 32'h1, 4'hF, response);
        if (response != 2'b00)
            fail("register port: SNAPSHOT write refused");
    endtask

    // counters against bounds, after a snapshot
    task automatic counter_within(input int address, input longint low, input longint high, input string name);
        logic [31:0] data;
        read_register(address, data);
        if (data < low || data > high)
            fail($sformatf("counter %s is %0d, expected %0d to %0d", name, data, low, high));
    endtask

    // =======================================================================
    // Resets
    // =======================================================================

    longint core_release;

    // numbering, tables and frames start again after a core reset
    function automatic void core_reset_seen(input bit whole, input bit in_traffic = 1);
        if (trace)
            $display("%0d ns: core reset released", $time);
        tx_monitor_reset();
        scoreboard_lossy();
        warm_check_held = 0;
        unsent_allowed.delete();
        sweep_end     = core_cycle + 2 + 512;
        restart_from  = sweep_end + 8;
        restart_until = sweep_end + 2 * timeout_effective() + (inject == "restart" ? 4000 : 0);
        restart_off_after = restart_until;
        for (int k = 0; k < 4; k++)
            warm_until[k] = core_cycle + 2 + timeout_effective() + (inject == "warm" ? 400 : 0);
        if (in_traffic)
            mark_lossy(core_cycle - 8000, sweep_end + timeout_effective() + 1600);
        if (source_frame != null && source_beat > 0)
            source_tail_cut = 1;
        tx_resets_seen++;
        if (whole) begin
            sink_frame = {};
            sink_open  = 0;
        end else if (sink_open) begin
            sink_close_owed = 1;
        end
        core_release = core_cycle;
    endfunction

    task automatic pulse_rst_n(input int phase, input bit abandon_frames);
        wait_car_phase(phase);
        quiet_until = core_cycle + 64000;
        rst_n = 1'b0;
        sink_check_reset = 0;
        @(posedge clk_core) #1;
        // the MAC is reset with the chip and ends its own frame
        if (abandon_frames) begin
            source_hold  = 1;
            source_frame = null;
        end
        repeat (15) @(posedge clk_core) #1;
        rst_n = 1'b1;
        settings_default();
        core_reset_seen(1);
        source_tail_cut = 0;
        source_hold     = 0;
        quiet_until = core_cycle + 2 * timeout_effective() + 2000;
    endtask

    task automatic pulse_rst_core_n(input int phase);
        wait_car_phase(phase);
        quiet_until = core_cycle + 64000;
        rst_core_n = 1'b0;
        repeat (3) @(posedge clk_core) #1;
        sink_check_reset = 1;
        repeat (13) @(posedge clk_core) #1;
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core) #1;
        sink_check_reset = 0;
        core_reset_seen(0);
        quiet_until = core_cycle + 2 * timeout_effective() + 2000;
    endtask

    task automatic pulse_rst_car_n(input int phase);
        longint now;
        wait_car_phase(phase);
        quiet_until = core_cycle + 64000;
        now = core_cycle;
        mark_lossy(now - 2400, now + 32 + timeout_effective() + 1600);
        rst_car_n = 1'b0;
        repeat (3 * 4) @(posedge clk_core) #1;
        link_check_reset = 1;
        repeat (32 - 12) @(posedge clk_core) #1;
        rst_car_n = 1'b1;
        repeat (2) @(posedge clk_core) #1;
        link_check_reset = 0;
        for (int k = 0; k < 4; k++)
            if (tx_segment[k] != null) begin
                tx_segment[k].abandoned = 1;
                tx_segment_end(k);
            end
        car_reset_warm();
    endtask

    // warm-up of every carrier from the end of a car reset
    function automatic void car_reset_warm();
        for (int k = 0; k < 4; k++)
            warm_until[k] = core_cycle + 8 + timeout_effective();
        quiet_until = core_cycle + 2 * timeout_effective() + 2000;
        warm_check_held = 1;
    endfunction

    task automatic pulse_rst_cfg_n(input int phase);
        wait_car_phase(phase);
        rst_cfg_n = 1'b0;
        repeat (6) @(posedge clk_core) #1;
        cfg_check_reset = 1;
        repeat (10) @(posedge clk_core) #1;
        rst_cfg_n = 1'b1;
        cfg_check_reset = 0;
        settings_default();
    endtask

    // =======================================================================
    // Test helpers
    // =======================================================================

    task automatic bench_init();
        errors = 0;
        for (int code = 0; code < 256; code++)
            timeout_floors[code] = timeout_floor(code);
        random_state = 32'h2545_F491;
        core_cycle = 0;
        car_cycle  = 0;
        rst_n      = 1'b1;
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_car_n  = 1'b1;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tkeep  = '0;
        s_axis_tlast  = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b0;
        s_axil_awaddr  = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        settings_default();
        for (int k = 0; k < 4; k++) begin
            cap[k]      = 8'd255;
            rx_data[k]  = '0;
            rx_valid[k] = 1'b0;
            rx_sof[k]   = 1'b0;
            code_now[k] = 255;
            for (int i = 0; i < 8; i++)
                code_history[k][i] = 255;
            code_changed_car[k] = 0;
            warm_until[k] = 0;
            line_position[k] = 0;
            line_delay[k] = 0;
            line_from_generator[k] = 0;
            line_mute[k] = 0;
            line_flips[k] = 0;
            for (int i = 0; i < 1024; i++) begin
                line_store[k][i].valid   = 0;
                line_store[k][i].sof     = 0;
                line_store[k][i].data    = '0;
                line_store[k][i].segment = 0;
            end
            tx_segment[k] = null;
            tx_last_header_car[k] = 0;
            tx_segment_end_car[k] = 0;
            idle_floor[k] = -1;
            below_headers[k] = -1;
            tx_segments_on[k] = 0;
            tx_silent_car[k] = 0;
            tx_bucket[k] = 2 * 255;
            rate_window_count[k] = 0;
            rate_window_quiet[k] = 0;
            for (int i = 0; i < 512; i++) begin
                rate_window_word[k][i] = 0;
                rate_window_code[k][i] = 255;
            end
            generator_pace[k] = 255;
            generator_credit[k] = 0;
            generator_reserved[k] = -1;
            generator_last_header[k] = 0;
            generator_silent_until[k] = 0;
            generator_queue[k] = {};
        end
        for (int i = 0; i < 512; i++) begin
            rx_context_risk[i] = -2;
            far_risk[i] = -2;
        end
        tx_table  = new();
        far_table = new();
        far_seq = 0;
        far_restart_until = 0;
        far_next_carrier = 0;
        far_bad_sent = 0;
        far_lossy_until = 0;
        far_min_code = 0;
        generator_keepalive = 0;
        frames_delivered = 0;
        frames_cut = 0;
        frames_dropped = 0;
        frames_out = 0;
        frames_closed = 0;
        tails_discarded = 0;
        frames_lost_uid = {};
        source_frame = null;
        source_beat = 0;
        source_gap_percent = 0;
        source_auto = 0;
        source_length_min = 64;
        source_length_max = 64;
        source_flows = 256;
        source_flow_base = 0;
        source_flow_list = {};
        source_in_turn = 0;
        source_turn = 0;
        source_unique = 0;
        source_tagged = 1;
        source_sent = 0;
        source_hold = 0;
        source_tail_cut = 0;
        frame_uid = 0;
        tx_frames_expected = 0;
        tx_dropped_expected = 0;
        tx_resets_seen = 0;
        sink_ready_percent = 100;
        sink_frame = {};
        sink_open = 0;
        sink_close_owed = 0;
        sink_held = 0;
        sink_check_reset = 0;
        tx_next_seq = 0;
        tx_highest = 4095;
        tx_first_carrier = -1;
        tx_last_carrier = -1;
        segment_uid = 0;
        tx_segments_seen = 0;
        tx_abandoned = 0;
        tx_installs_seen = 0;
        tx_compressed_seen = 0;
        tx_to_scoreboard = 1;
        tx_vectors = 0;
        tx_frame = null;
        tx_lost_run = 0;
        tx_gap_since = 0;
        lossy_gap_seen = 0;
        restart_from = 0;
        restart_until = 0;
        restart_off_after = 0;
        sweep_end = 0;
        quiet_until = 0;
        warm_check_held = 0;
        unsent_allowed.delete();
        window_from = 64'h7FFF_FFFF_FFFF;
        window_until = 0;
        tx_words_window = 0;
        link_check_reset = 0;
        cfg_check_reset = 0;
        link_flip_done = 0;
        keepalive_slack = inject == "keepalive" ? -40 : 8;
        rate_free_until = 0;
        rate_window_on = 0;
        overdue_segments = 0;
        vectors_compared = 0;
        vector_seq_base = 0;
        core_release = 0;
        for (int i = 0; i < 512; i++)
            tx_table_known[i] = 1;
    endtask

    // power-on of every domain, then the table sweep and the warm-up
    task automatic power_on();
        // Reset twice. The synchronized resets start low in a two-state simulator,
        // and only the second assertion gives them the falling edge that
        // asynchronous resets act on.
        #2;
        rst_n = 1'b0;
        repeat (20) @(posedge clk_core) #1;
        rst_n = 1'b1;
        repeat (40) @(posedge clk_core) #1;
        rst_n = 1'b0;
        repeat (20) @(posedge clk_core) #1;
        reset_acted = 1'b1;
        rst_n = 1'b1;
        core_reset_seen(1, 0);
        quiet_until = core_cycle + 64;
        wait_core(64);
    endtask

    task automatic wait_ready(input int limit);
        int waited;
        waited = 0;
        while (!s_axis_tready && waited < limit) begin
            @(posedge clk_core) #1;
            waited++;
        end
        if (waited >= limit)
            fail("s_axis_tready never rose");
    endtask

    // send nothing more, then wait until every owed frame is out
    task automatic drain(input longint limit);
        longint start;
        source_auto = 0;
        start = core_cycle;
        while ((source_queue.size() > 0 || source_frame != null || tx_expect.size() > 0 || tx_frame != null
                || scoreboard_owed() > 0) && core_cycle - start < limit)
            wait_core(64);
        wait_core(400);
        if (tx_expect.size() > 0 || tx_frame != null)
            fail($sformatf("drain: %0d frames never left on the carriers (next number owed %0d, %0d later pending)",
                           tx_expect.size() + (tx_frame != null), tx_next_seq, tx_pending.size()));
        if (scoreboard_owed() > 0) begin
            fail($sformatf("drain: %0d frames never came out on m_axis", scoreboard_owed()));
            if (expected_queue.size() > 0)
                fail($sformatf("drain: first owed frame %0d (%s)", expected_queue[0].uid, frame_text(expected_queue[0].data)));
        end
        scoreboard_match();
        while (expected_queue.size() > 0 && expected_queue[0].may_drop) begin
            frames_lost_uid.push_back(expected_queue[0].uid);
            void'(expected_queue.pop_front());
            frames_dropped++;
        end
    endtask

    task automatic report_frames(input string what);
        $display("%s: %0d frames sent, %0d delivered, %0d cut, %0d lost where allowed, %0d segments, %0d abandoned",
                 what, source_sent, frames_delivered, frames_cut, frames_dropped, tx_segments_seen, tx_abandoned);
    endtask

    // lossless counters since the last core reset
    task automatic check_counters_clean(input int skipped_max);
        if (inject == "count")
            tx_frames_expected++;
        snapshot();
        counter_within(REG_TX_FRAMES, tx_frames_expected, tx_frames_expected, "TX_FRAMES");
        counter_within(REG_TX_INSTALLS, tx_installs_seen, tx_installs_seen, "TX_INSTALLS");
        counter_within(REG_TX_COMPRESSED, tx_compressed_seen, tx_compressed_seen, "TX_COMPRESSED");
        counter_within(REG_TX_DROPPED, tx_dropped_expected, tx_dropped_expected, "TX_DROPPED");
        counter_within(REG_TX_SEGMENTS, tx_segments_seen - tx_abandoned, tx_segments_seen, "TX_SEGMENTS");
        counter_within(REG_RX_FRAMES, frames_out, frames_out, "RX_FRAMES");
        counter_within(REG_RX_SKIPPED, 0, skipped_max, "RX_SKIPPED");
        counter_within(REG_RX_BAD, 0, 0, "RX_BAD");
        counter_within(REG_RX_CTX_MISS, 0, 0, "RX_CTX_MISS");
        counter_within(REG_RX_RESTARTS, 0, 1, "RX_RESTARTS");
    endtask

    // only between traffic, because the lines are emptied
    task automatic set_delays(input int d0, input int d1, input int d2, input int d3);
        for (int k = 0; k < 4; k++)
            for (int i = 0; i < 1024; i++)
                line_store[k][i].valid = 0;
        line_delay[0] = d0;
        line_delay[1] = d1;
        line_delay[2] = d2;
        line_delay[3] = d3;
    endtask

    task automatic set_cap(input int k, input int value);
        @(posedge clk_car_out[0]) #1;
        cap[k] = value[7:0];
    endtask

    // =======================================================================
    // Tests
    // =======================================================================

    `include "lag_tb_tests.svh"

    // run selection
    bit test_started  = 1'b0;
    bit test_taken    = 1'b0;
    bit test_finished = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        // bench self-checks, a damaged input that must make the run fail
        if (!$value$plusargs("inject=%s", inject))
            inject = "";
        trace = $test$plusargs("trace");
        if (!$value$plusargs("checks_file=%s", checks_file))
            checks_file = "tests/cases/lag_checks.hex";
        if (!$value$plusargs("frames_file=%s", frames_file))
            frames_file = "tests/cases/lag_frames.hex";
        bench_init();
        $display("test %s, clk_core period %0.3f ns", test_name, period_ns);
        check_vectors_run();
        if (test_name == "restart" || test_name == "restart_floor" || test_name == "timeout" || test_name == "faults"
            || test_name == "restart_far_code" || test_name == "restart_code_drop" || test_name == "restart_stall"
            || test_name == "restart_again" || test_name == "restart_old" || test_name == "restart_second"
            || test_name == "restart_cfg_reset" || test_name == "restart_late" || test_name == "skip_in_drop"
            || test_name == "restart_queued" || test_name == "restart_abandon" || test_name == "restart_stall_second"
            || test_name == "restart_close" || test_name == "restart_down_window")
            use_generator();
        if (test_name == "deframer_length")
            use_generator();
        if (test_name == "registers")
            check_shift_clocks();
        power_on();
        test_started = 1'b1;
        #1;
        if (!test_taken)
            fail($sformatf("unknown test %s", test_name));
        else
            wait (test_finished);
        finish_run();
    end

    // Each run starts from an initial block of its own, so that Verilator
    // compiles it as a function of its own. With every run in the block
    // above, one function of the model took most of an hour to compile.
`define LAG_TB_RUN(name) \
    initial begin \
        wait (test_started); \
        if (test_name == `"name`") begin \
            test_taken = 1'b1; \
            test_``name(); \
            test_finished = 1'b1; \
        end \
    end

    `LAG_TB_RUN(workload)
    `LAG_TB_RUN(vectors)
    `LAG_TB_RUN(registers)
    `LAG_TB_RUN(resets)
    `LAG_TB_RUN(load)
    `LAG_TB_RUN(skew)
    `LAG_TB_RUN(code_drop_install)
    `LAG_TB_RUN(codes)
    `LAG_TB_RUN(code_zero_store)
    `LAG_TB_RUN(restart)
    `LAG_TB_RUN(restart_floor)
    `LAG_TB_RUN(restart_far_code)
    `LAG_TB_RUN(restart_code_drop)
    `LAG_TB_RUN(restart_stall)
    `LAG_TB_RUN(restart_again)
    `LAG_TB_RUN(restart_old)
    `LAG_TB_RUN(restart_second)
    `LAG_TB_RUN(restart_cfg_reset)
    `LAG_TB_RUN(restart_late)
    `LAG_TB_RUN(skip_in_drop)
    `LAG_TB_RUN(restart_queued)
    `LAG_TB_RUN(restart_abandon)
    `LAG_TB_RUN(restart_down_window)
    `LAG_TB_RUN(restart_stall_second)
    `LAG_TB_RUN(restart_car_reset)
    `LAG_TB_RUN(restart_close)
    `LAG_TB_RUN(timeout)
    `LAG_TB_RUN(faults)
    `LAG_TB_RUN(gaps)
    `LAG_TB_RUN(deframer_length)
    `LAG_TB_RUN(credit_after_reset)
    `LAG_TB_RUN(code_fall_cut)
    `LAG_TB_RUN(code_zero_pending)
    `LAG_TB_RUN(code_zero_override)
    `LAG_TB_RUN(code_zero_unequal)
    `LAG_TB_RUN(code_rate)
    `LAG_TB_RUN(line_rate)
    `LAG_TB_RUN(car_reset_override)

`undef LAG_TB_RUN

    // watchdog
    initial begin
        longint limit;
        limit = 30_000_000;
        void'($value$plusargs("watchdog_ns=%d", limit));
        #(limit * 1.0);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule

