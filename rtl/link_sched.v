// ===========================================================================
// link_sched.v - segment cutting, numbering and store read arbitration
// ===========================================================================

module link_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  car_phase,

    // settings
    input  wire [7:0]  set_min_code,
    input  wire [15:0] set_timeout,
    input  wire [31:0] set_weight,
    input  wire [35:0] set_override,
    input  wire        sweep_ending,

    // frame descriptors
    input  wire        desc_valid,
    input  wire [8:0]  desc_start,
    input  wire [10:0] desc_len,
    input  wire [1:0]  desc_kind,
    output wire        desc_pop,

    // carrier side state of the gearboxes
    input  wire [31:0] gb_cap,
    input  wire [3:0]  gb_alive,
    input  wire [3:0]  gb_overdue,
    input  wire [3:0]  gb_sent,

    // segments
    input  wire [3:0]  seg_req,
    output wire [3:0]  seg_give,
    output wire [24:0] give_fields,
    output wire [8:0]  give_addr,
    output wire [4:0]  give_words,

    // store reads
    input  wire [3:0]  rd_req,
    input  wire [3:0]  rd_first,
    input  wire [35:0] rd_addr,
    output wire [3:0]  rd_grant,
    output wire [3:0]  rd_valid,
    output wire        st_rd_en,
    output wire [8:0]  st_rd_addr,

    // store release
    input  wire [3:0]  unread_valid,
    input  wire [35:0] unread_addr,
    output reg  [8:0]  rel_addr,

    // carrier settings, loaded when car_phase is 0, and the codes of the
    // clk_car cycle after
    output reg  [31:0] car_code,
    output reg  [31:0] code_ahead,
    output reg  [3:0]  car_ok,
    output reg  [31:0] idle_hdr,
    output wire        car_down,

    output wire        ev_tx_segment
);

    integer k;

    // =======================================================================
    // Settings
    // =======================================================================

    wire [7:0]  min_code;
    wire [15:0] timeout;
    wire        phase_load;
    wire        phase_sample;

    assign min_code = (set_min_code == 8'd0) ? 8'd1 : set_min_code;
    assign timeout  = (set_timeout < 16'd64) ? 16'd64 : set_timeout;

    assign phase_load   = (car_phase == 2'd0);
    assign phase_sample = (car_phase == 2'd3);

    // =======================================================================
    // Carrier side samples
    // =======================================================================

    reg  [31:0] cap_core;
    reg  [3:0]  overdue_core;
    reg  [3:0]  sent_core;
    reg  [3:0]  sent_event;
    reg         car_up;
    reg         car_up_last;
    reg         sampled;
    wire        sample_clk;

    lag_clk_gate u_sample_gate (
        .clk         (clk),
        .enable      (phase_sample),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_core     <= 32'd0;
            overdue_core <= 4'd0;
            sent_core    <= 4'd0;
            sent_event   <= 4'd0;
            car_up       <= 1'b0;
            sampled      <= 1'b0;
        end else begin
            cap_core     <= gb_cap;
            overdue_core <= gb_overdue;
            sent_core    <= gb_sent;
            sent_event   <= (gb_sent ^ sent_core) & gb_alive & {4{sampled}};
            car_up       <= &gb_alive;
            sampled      <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            car_up_last <= 1'b0;
        end else begin
            car_up_last <= car_up;
        end
    end

    assign car_down = ~car_up;

    // one segment event per core cycle, carrier k in phase k
    assign ev_tx_segment = sent_event[car_phase];

    // =======================================================================
    // Effective codes
    // =======================================================================

    // One gated block below writes each byte. The vector stays whole to
    // keep the register names of the ungated RTL.
    /* verilator lint_off MULTIDRIVEN */
    reg  [23:0] code_stage;
    /* verilator lint_on MULTIDRIVEN */

    // one multiplier, operands of carrier k taken in phase k
    reg  [7:0]  source_k;
    reg  [8:0]  weight_k;
    reg  [1:0]  index_k;
    wire [8:0]  override_k;
    wire [7:0]  scaled_k;

    // the low product byte is dropped by the shift of 8
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] product_k;
    /* verilator lint_on UNUSEDSIGNAL */

    assign override_k = set_override[9 * car_phase +: 9];
    assign product_k  = {8'd0, source_k} * {7'd0, weight_k};
    assign scaled_k   = product_k[15:8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_k <= 8'd0;
            weight_k <= 9'd0;
            index_k  <= 2'd0;
        end else begin
            source_k <= override_k[8] ? override_k[7:0] : cap_core[8 * car_phase +: 8];
            weight_k <= {1'b0, set_weight[8 * car_phase +: 8]} + 9'd1;
            index_k  <= car_phase;
        end
    end

    // products of carriers 0 to 2, one clock gate a byte; carrier 3's
    // product is ready in phase 0 and goes straight to code_ahead
    genvar car;
    generate
        for (car = 0; car < 3; car = car + 1) begin : g_code
            localparam [1:0] CARRIER = car;

            wire code_clk;

            lag_clk_gate u_code_gate (
                .clk         (clk),
                .enable      (index_k == CARRIER),
                .test_enable (scan_en),
                .gclk        (code_clk)
            );

            always @(posedge code_clk or negedge rst_n) begin
                if (!rst_n) begin
                    code_stage[8 * car +: 8] <= 8'd0;
                end else begin
                    code_stage[8 * car +: 8] <= scaled_k;
                end
            end
        end
    endgenerate

    // The codes are taken one clk_car cycle ahead of their use, so that the
    // gearboxes know whether a header can still leave two clk_car edges on.
    wire [31:0] code_next;

    assign code_next = {scaled_k, code_stage};

    reg  [3:0]  ok_next;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            ok_next[k] = (code_ahead[8 * k +: 8] >= min_code);
        end
    end

    // idle header with the codes, so that a reset clears them together
    wire [24:0] idle_fields;
    wire [6:0]  idle_crc;

    lag_crc7 u_idle_crc (
        .fields (idle_fields),
        .crc    (idle_crc)
    );

    wire car_settings_clk;

    lag_clk_gate u_car_settings_gate (
        .clk         (clk),
        .enable      (phase_load),
        .test_enable (scan_en),
        .gclk        (car_settings_clk)
    );

    always @(posedge car_settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_ahead <= 32'd0;
            car_code   <= 32'd0;
            car_ok     <= 4'd0;
            idle_hdr   <= 32'd0;
        end else begin
            code_ahead <= code_next;
            car_code   <= code_ahead;
            car_ok     <= ok_next;
            idle_hdr   <= {idle_fields, idle_crc};
        end
    end

    // segment size in store words, max(2, floor((C + 1) / 16))
    reg  [19:0] size_next;
    reg  [19:0] size_words;
    reg  [4:0]  size_raw;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            size_raw = {1'b0, code_ahead[8 * k + 4 +: 4]} + {4'd0, (code_ahead[8 * k +: 4] == 4'hf)};
            size_next[5 * k +: 5] = (size_raw < 5'd2) ? 5'd2 : size_raw;
        end
    end

    always @(posedge car_settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            size_words <= 20'd0;
        end else begin
            size_words <= size_next;
        end
    end

    // =======================================================================
    // Warm-up and restart window
    // =======================================================================

    reg         started;
    reg  [16:0] restart_count;

    // one gated block a carrier, as code_stage
    /* verilator lint_off MULTIDRIVEN */
    reg  [63:0] warm_count;
    reg  [3:0]  warm;
    /* verilator lint_on MULTIDRIVEN */

    wire [3:0]  ok_rise;
    wire        car_rise;
    wire        restart;

    assign ok_rise  = {4{phase_load}} & ok_next & ~car_ok;
    assign car_rise = car_up & ~car_up_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    // warm-up of carrier k, gate open while its count runs
    generate
        for (car = 0; car < 4; car = car + 1) begin : g_warm
            wire warm_clk;
            wire warm_start;

            assign warm_start = ~started | car_rise | ok_rise[car];

            lag_clk_gate u_warm_gate (
                .clk         (clk),
                .enable      (warm_start | (warm_count[16 * car +: 16] != 16'd0)),
                .test_enable (scan_en),
                .gclk        (warm_clk)
            );

            always @(posedge warm_clk or negedge rst_n) begin
                if (!rst_n) begin
                    warm_count[16 * car +: 16] <= 16'd0;
                    warm[car]                  <= 1'b0;
                end else if (warm_start) begin
                    warm_count[16 * car +: 16] <= timeout;
                    warm[car]                  <= 1'b1;
                end else begin
                    warm_count[16 * car +: 16] <= warm_count[16 * car +: 16] - 16'd1;
                    warm[car]                  <= (warm_count[16 * car +: 16] != 16'd1);
                end
            end
        end
    endgenerate

    // Opened 8 cycles before the sweep ends, so that a header already on
    // its way out when the window starts still carries RESTART. Cycles with
    // every carrier below the minimum code, or with the carrier sides in
    // reset, are not counted, because no segment could carry the flag to
    // the far end then.
    wire restart_clk;

    lag_clk_gate u_restart_gate (
        .clk         (clk),
        .enable      (sweep_ending | (restart & car_up & |car_ok)),
        .test_enable (scan_en),
        .gclk        (restart_clk)
    );

    always @(posedge restart_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_count <= 17'd0;
        end else if (sweep_ending) begin
            restart_count <= {timeout, 1'b0} + 17'd8;
        end else begin
            restart_count <= restart_count - 17'd1;
        end
    end

    assign restart = (restart_count != 17'd0);

    // =======================================================================
    // Segment cut
    // =======================================================================

    reg  [11:0] seq;
    reg         loaded;
    reg         first_q;
    reg  [1:0]  kind_q;
    reg  [10:0] rest_q;
    reg  [8:0]  addr_q;
    reg  [1:0]  cut_last;
    reg  [3:0]  eligible;
    reg  [1:0]  pick;
    reg         pick_any;
    reg  [1:0]  cand;

    wire [4:0]  pick_words;
    wire [10:0] pick_bytes;
    wire        piece_last;
    wire [10:0] piece_len;
    wire [4:0]  piece_words;
    wire        do_cut;

    // No carrier takes a segment while another one is overdue. car_up_last
    // keeps the phase 0 in which the carrier sides come up out, since warm
    // is set only at its end.
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            eligible[k] = seg_req[k] & car_ok[k] & ~warm[k] & car_up & car_up_last & ~|(overdue_core & ~(4'd1 << k));
        end
    end

    // round robin from the carrier after the last one served
    always @(*) begin
        pick     = 2'd0;
        pick_any = 1'b0;
        for (k = 4; k >= 1; k = k - 1) begin
            cand = cut_last + k[1:0];
            if (eligible[cand]) begin
                pick     = cand;
                pick_any = 1'b1;
            end
        end
    end

    // the frame being cut is taken off the descriptor FIFO into registers
    wire        load;

    assign do_cut = pick_any & loaded;
    assign load   = desc_valid & (~loaded | (do_cut & piece_last));

    assign pick_words  = size_words[5 * pick +: 5];
    assign pick_bytes  = {3'd0, pick_words, 3'd0};
    assign piece_last  = (rest_q <= pick_bytes);
    assign piece_len   = piece_last ? rest_q : pick_bytes;
    assign piece_words = piece_last ? rest_q[7:3] + {4'd0, (rest_q[2:0] != 3'd0)} : pick_words;

    assign seg_give    = {4{do_cut}} & (4'd1 << pick);

    // Overdue pause at the cut, checked in simulation: no carrier is given a
    // segment while another carrier's segment is overdue. The cut is not
    // seen at a port, so this is where the rule is held exactly.
    integer check;

    always @(posedge clk) begin
        if (rst_n) begin
            for (check = 0; check < 4; check = check + 1) begin
                assert (!(seg_give[check] && |(overdue_core & ~(4'd1 << check))));
            end
        end
    end

    assign give_fields = {seq, first_q, piece_last, kind_q, restart, piece_len[7:0]};
    assign give_addr   = addr_q;
    assign give_words  = piece_words;
    assign desc_pop    = load;

    wire cut_clk;
    wire frame_clk;

    lag_clk_gate u_cut_gate (
        .clk         (clk),
        .enable      (do_cut),
        .test_enable (scan_en),
        .gclk        (cut_clk)
    );

    always @(posedge cut_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq      <= 12'd0;
            cut_last <= 2'd3;
        end else begin
            seq      <= seq + 12'd1;
            cut_last <= pick;
        end
    end

    // The enable is load | do_cut without the piece_last compare, because
    // a load while loaded is set comes only with do_cut.
    lag_clk_gate u_frame_gate (
        .clk         (clk),
        .enable      (do_cut | (desc_valid & ~loaded)),
        .test_enable (scan_en),
        .gclk        (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded  <= 1'b0;
            first_q <= 1'b0;
            rest_q  <= 11'd0;
            addr_q  <= 9'd0;
        end else if (load) begin
            loaded  <= 1'b1;
            first_q <= 1'b1;
            rest_q  <= desc_len;
            addr_q  <= desc_start;
        end else begin
            loaded  <= ~piece_last;
            first_q <= 1'b0;
            rest_q  <= rest_q - piece_len;
            addr_q  <= addr_q + {4'd0, piece_words};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind_q <= 2'd0;
        end else if (load) begin
            kind_q <= desc_kind;
        end
    end

    // idle header, the number of the next segment
    assign idle_fields = {seq, 1'b0, 1'b0, 2'd3, restart, 8'd0};

    // =======================================================================
    // Store read arbitration
    // =======================================================================

    reg  [1:0]  read_last;
    wire [3:0]  read_first;
    wire [3:0]  read_want;
    reg  [1:0]  read_pick;
    reg         read_any;
    reg  [1:0]  read_cand;
    reg  [5:0]  read_sel;
    reg  [2:0]  read_pipe;

    // A segment's first word goes ahead of the other reads. A segment cut in
    // phase 0 has its header out at the next clk_car edge, and the grant of
    // its first word may wait one cycle at most. One cut a cycle raises at
    // most one such request a cycle, so each is granted when raised.
    assign read_first = rd_req & rd_first;
    assign read_want  = (read_first != 4'd0) ? read_first : rd_req;

    always @(*) begin
        read_pick = 2'd0;
        read_any  = 1'b0;
        for (k = 4; k >= 1; k = k - 1) begin
            read_cand = read_last + k[1:0];
            if (read_want[read_cand]) begin
                read_pick = read_cand;
                read_any  = 1'b1;
            end
        end
    end

    assign rd_grant   = {4{read_any}} & (4'd1 << read_pick);
    assign st_rd_en   = read_any;
    assign st_rd_addr = rd_addr[9 * read_pick +: 9];

    // grant, store access, macro output, wrapper register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 2'd3;
            read_sel  <= 6'd0;
            read_pipe <= 3'd0;
        end else begin
            if (read_any) begin
                read_last <= read_pick;
            end
            read_sel  <= {read_sel[3:0], read_pick};
            read_pipe <= {read_pipe[1:0], read_any};
        end
    end

    assign rd_valid = {4{read_pipe[2]}} & (4'd1 << read_sel[5:4]);

    // =======================================================================
    // Store release
    // =======================================================================

    // the oldest unread word of any carrier, else the cut point
    reg  [35:0] behind;
    reg  [8:0]  behind_01;
    reg  [8:0]  behind_23;
    wire [8:0]  behind_max;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            behind <= 36'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (unread_valid[k]) begin
                    behind[9 * k +: 9] <= addr_q - unread_addr[9 * k +: 9];
                end else begin
                    behind[9 * k +: 9] <= 9'd0;
                end
            end
        end
    end

    always @(*) begin
        behind_01 = (behind[8:0] > behind[17:9]) ? behind[8:0] : behind[17:9];
        behind_23 = (behind[26:18] > behind[35:27]) ? behind[26:18] : behind[35:27];
    end

    assign behind_max = (behind_01 > behind_23) ? behind_01 : behind_23;

    reg  [8:0]  addr_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_last <= 9'd0;
            rel_addr  <= 9'd0;
        end else begin
            addr_last <= addr_q;
            rel_addr  <= addr_last - behind_max;
        end
    end

endmodule
