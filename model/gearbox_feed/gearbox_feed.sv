// ===========================================================================
// gearbox_feed.sv - holding register refill against the carrier's asks
// ===========================================================================

// The scheduler and the four gearboxes as the top level connects them, with
// the divider and reset synchronizers of the clock block. The frame store is
// replaced by a descriptor source and free read data.
module gearbox_feed #(
    parameter READ_DELAY = 0
) (
    input  wire         rst_n,
    input  wire         rst_core_n,
    input  wire         rst_car_n,
    input  wire [31:0]  cap,
    input  wire [63:0]  store_data,
    input  wire [7:0]   set_min_code,
    input  wire [15:0]  set_timeout,
    input  wire [31:0]  set_weight,
    input  wire [35:0]  set_override,
    input  wire         sweep_ending,
    input  wire         next_valid,
    input  wire [8:0]   next_start,
    input  wire [10:0]  next_len,
    input  wire [1:0]   next_kind
);

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    // A core clock period is two steps, so that the clock gates' latches
    // and the divided clock see both edges.
    reg clk_core = 1'b0;

    always @($global_clock) begin
        clk_core <= !clk_core;
    end

    wire       clk_core_g;
    wire       clk_car_g;
    wire       rst_core_sn;
    wire       rst_car_sn;
    wire [1:0] car_phase;

    lag_clkgen u_clkgen (
        .clk_core    (clk_core),
        .scan_clk    (1'b0),
        .test_mode   (1'b0),
        .rst_n       (rst_n),
        .rst_core_n  (rst_core_n),
        .rst_cfg_n   (1'b1),
        .rst_car_n   (rst_car_n),
        .clk_core_g  (clk_core_g),
        .clk_cfg_g   (),
        .clk_car_g   (clk_car_g),
        .rst_por_sn  (),
        .rst_core_sn (rst_core_sn),
        .rst_cfg_sn  (),
        .rst_car_sn  (rst_car_sn),
        .cfg_phase   (),
        .car_phase   (car_phase)
    );

    // Resets move only with a rising core edge. The other inputs are read
    // only at clock edges, so they are left free in every step.
    reg [2:0] resets_last;

    always @($global_clock) begin
        resets_last <= {rst_n, rst_core_n, rst_car_n};
    end

    always @* begin
        if (!clk_core) begin
            assume ({rst_n, rst_core_n, rst_car_n} == resets_last);
        end
    end

    // Reset lengths of the specification: rst_n and rst_core_n 16 core
    // cycles, rst_car_n 8 car cycles (32 core cycles). rst_n starts low.
    reg [5:0] low_n    = 6'd0;
    reg [5:0] low_core = 6'd0;
    reg [5:0] low_car  = 6'd0;
    reg       started  = 1'b0;

    always @(posedge clk_core) begin
        low_n    <= rst_n      ? 6'd0 : (low_n    == 6'd63) ? low_n    : low_n    + 6'd1;
        low_core <= rst_core_n ? 6'd0 : (low_core == 6'd63) ? low_core : low_core + 6'd1;
        low_car  <= rst_car_n  ? 6'd0 : (low_car  == 6'd63) ? low_car  : low_car  + 6'd1;
    end

    always @($global_clock) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
        if (low_n != 6'd0 && low_n < 6'd16) begin
            assume (!rst_n);
        end
        if (low_core != 6'd0 && low_core < 6'd16) begin
            assume (!rst_core_n);
        end
        if (low_car != 6'd0 && low_car < 6'd32) begin
            assume (!rst_car_n);
        end
    end

    // =======================================================================
    // Frame store descriptors
    // =======================================================================

    // A descriptor stays until the scheduler takes it, and the next one may
    // follow at once. Frames are 1 to 1,536 bytes.
    reg        desc_valid;
    reg [8:0]  desc_start;
    reg [10:0] desc_len;
    reg [1:0]  desc_kind;
    wire       desc_pop;

    always @* begin
        assume (next_len >= 11'd1 && next_len <= 11'd1536);
    end

    always @(posedge clk_core_g or negedge rst_core_sn) begin
        if (!rst_core_sn) begin
            desc_valid <= 1'b0;
        end else if (!desc_valid || desc_pop) begin
            desc_valid <= next_valid;
        end
    end

    always @(posedge clk_core_g) begin
        if (!desc_valid || desc_pop) begin
            desc_start <= next_start;
            desc_len   <= next_len;
            desc_kind  <= next_kind;
        end
    end

    // =======================================================================
    // Scheduler
    // =======================================================================

    wire [3:0]  seg_req;
    wire [3:0]  seg_give;
    wire [24:0] give_fields;
    wire [8:0]  give_addr;
    wire [4:0]  give_words;
    wire [3:0]  rd_req;
    wire [3:0]  rd_first;
    wire [35:0] rd_addr;
    wire [3:0]  rd_grant;
    wire [3:0]  rd_valid;
    wire [3:0]  unread_valid;
    wire [35:0] unread_addr;
    wire [31:0] car_code;
    wire [31:0] code_ahead;
    wire [3:0]  car_ok;
    wire [31:0] idle_hdr;
    wire        car_down;
    wire [31:0] gb_cap;
    wire [3:0]  gb_alive;
    wire [3:0]  gb_overdue;
    wire [3:0]  gb_sent;
    wire [2:0]  read_pipe;
    wire [5:0]  read_sel;
    wire        loaded;
    wire [10:0] rest_q;
    wire [19:0] size_words;

    link_sched u_sched (
        .clk           (clk_core_g),
        .rst_n         (rst_core_sn),
        .scan_en       (1'b0),
        .car_phase     (car_phase),
        .set_min_code  (set_min_code),
        .set_timeout   (set_timeout),
        .set_weight    (set_weight),
        .set_override  (set_override),
        .sweep_ending  (sweep_ending),
        .desc_valid    (desc_valid),
        .desc_start    (desc_start),
        .desc_len      (desc_len),
        .desc_kind     (desc_kind),
        .desc_pop      (desc_pop),
        .gb_cap        (gb_cap),
        .gb_alive      (gb_alive),
        .gb_overdue    (gb_overdue),
        .gb_sent       (gb_sent),
        .seg_req       (seg_req),
        .seg_give      (seg_give),
        .give_fields   (give_fields),
        .give_addr     (give_addr),
        .give_words    (give_words),
        .rd_req        (rd_req),
        .rd_first      (rd_first),
        .rd_addr       (rd_addr),
        .rd_grant      (rd_grant),
        .rd_valid      (rd_valid),
        .st_rd_en      (),
        .st_rd_addr    (),
        .unread_valid  (unread_valid),
        .unread_addr   (unread_addr),
        .rel_addr      (),
        .car_code      (car_code),
        .code_ahead    (code_ahead),
        .car_ok        (car_ok),
        .idle_hdr      (idle_hdr),
        .car_down      (car_down),
        .ev_tx_segment (),
        .read_pipe     (read_pipe),
        .read_sel      (read_sel),
        .loaded        (loaded),
        .rest_q        (rest_q),
        .size_words    (size_words)
    );

    // frame and piece sizes
    always @* begin
        if (rst_core_sn) begin
            if (desc_valid) begin
                assert (desc_len >= 11'd1 && desc_len <= 11'd1536);
            end
            if (loaded) begin
                assert (rest_q >= 11'd1 && rest_q <= 11'd1536);
            end
            assert (size_words[4:0]   <= 5'd16 && (!car_ok[0] || size_words[4:0]   >= 5'd2));
            assert (size_words[9:5]   <= 5'd16 && (!car_ok[1] || size_words[9:5]   >= 5'd2));
            assert (size_words[14:10] <= 5'd16 && (!car_ok[2] || size_words[14:10] >= 5'd2));
            assert (size_words[19:15] <= 5'd16 && (!car_ok[3] || size_words[19:15] >= 5'd2));
        end
    end

    // Read data one core cycle late, for the run that must fail: the
    // refill has no core cycle to spare.
    reg  [3:0]  rd_valid_late;
    reg  [63:0] store_data_late;
    wire [3:0]  rd_valid_used;
    wire [63:0] store_data_used;

    always @(posedge clk_core_g or negedge rst_core_sn) begin
        if (!rst_core_sn) begin
            rd_valid_late <= 4'd0;
        end else begin
            rd_valid_late <= rd_valid;
        end
    end

    always @(posedge clk_core_g) begin
        store_data_late <= store_data;
    end

    assign rd_valid_used   = (READ_DELAY != 0) ? rd_valid_late : rd_valid;
    assign store_data_used = (READ_DELAY != 0) ? store_data_late : store_data;

    // =======================================================================
    // Gearboxes
    // =======================================================================

    wire [3:0]   tx_valid;
    wire [3:0]   tx_sof;
    wire [3:0]   in_segment;
    wire [3:0]   spare_valid;
    wire [23:0]  words_left;
    wire [3:0]   hold_full;
    wire [3:0]   abandon;
    wire [3:0]   flush;
    wire [3:0]   pend_valid;
    wire [99:0]  pend_fields;
    wire [19:0]  read_left;
    wire [3:0]   read_busy;
    wire [3:0]   stage_valid;
    wire [3:0]   load_hold;
    wire [3:0]   head_toggle;
    wire [3:0]   head_ack;
    wire [3:0]   head_ack_core;
    wire [127:0] head_hdr;
    wire [3:0]   hold_toggle;
    wire [3:0]   hold_ack;
    wire [3:0]   hold_ack_core;
    wire [7:0]   in_flight;
    wire [35:0]  credit;
    wire [27:0]  quiet;
    wire [3:0]   seen_in_segment;
    wire [3:0]   seen_last;
    wire [3:0]   seen_spare;
    wire [3:0]   seen_quiet;
    wire [3:0]   seen_head_ack;
    wire [3:0]   seen_hold_ack;
    wire [35:0]  seen_credit;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_gearbox
            car_gearbox u_gearbox (
                .clk_core      (clk_core_g),
                .rst_core_n    (rst_core_sn),
                .scan_en       (1'b0),
                .car_phase     (car_phase),
                .seg_req       (seg_req[k]),
                .seg_give      (seg_give[k]),
                .give_fields   (give_fields),
                .give_addr     (give_addr),
                .give_words    (give_words),
                .rd_req        (rd_req[k]),
                .rd_first      (rd_first[k]),
                .rd_addr       (rd_addr[9 * k +: 9]),
                .rd_grant      (rd_grant[k]),
                .rd_valid      (rd_valid_used[k]),
                .rd_data       (store_data_used),
                .unread_valid  (unread_valid[k]),
                .unread_addr   (unread_addr[9 * k +: 9]),
                .code          (car_code[8 * k +: 8]),
                .code_ahead    (code_ahead[8 * k +: 8]),
                .code_ok       (car_ok[k]),
                .idle_hdr      (idle_hdr),
                .car_down      (car_down),
                .clk_car       (clk_car_g),
                .rst_car_n     (rst_car_sn),
                .cap           (cap[8 * k +: 8]),
                .cap_reg       (gb_cap[8 * k +: 8]),
                .alive         (gb_alive[k]),
                .overdue       (gb_overdue[k]),
                .sent_toggle   (gb_sent[k]),
                .tx_data       (),
                .tx_valid      (tx_valid[k]),
                .tx_sof        (tx_sof[k]),
                .in_segment    (in_segment[k]),
                .spare_valid   (spare_valid[k]),
                .words_left    (words_left[6 * k +: 6]),
                .hold_full     (hold_full[k]),
                .abandon       (abandon[k]),
                .flush         (flush[k]),
                .pend_valid    (pend_valid[k]),
                .pend_fields   (pend_fields[25 * k +: 25]),
                .read_left     (read_left[5 * k +: 5]),
                .read_busy     (read_busy[k]),
                .stage_valid   (stage_valid[k]),
                .load_hold     (load_hold[k]),
                .head_toggle   (head_toggle[k]),
                .head_ack      (head_ack[k]),
                .head_ack_core (head_ack_core[k]),
                .head_hdr      (head_hdr[32 * k +: 32]),
                .hold_toggle   (hold_toggle[k]),
                .hold_ack      (hold_ack[k]),
                .hold_ack_core (hold_ack_core[k]),
                .credit          (credit[9 * k +: 9]),
                .quiet           (quiet[7 * k +: 7]),
                .seen_in_segment (seen_in_segment[k]),
                .seen_last       (seen_last[k]),
                .seen_spare      (seen_spare[k]),
                .seen_quiet      (seen_quiet[k]),
                .seen_head_ack   (seen_head_ack[k]),
                .seen_hold_ack   (seen_hold_ack[k]),
                .seen_credit     (seen_credit[9 * k +: 9])
            );

            // The core side's sample of the carrier side, taken when
            // car_phase is 0, equals the carrier side in phases 1 to 3.
            always @* begin
                if (~abandon[k] & ~flush[k] & gb_alive[k] && car_phase != 2'd0) begin
                    assert (seen_in_segment[k] == in_segment[k]);
                    assert (seen_last[k] == (words_left[6 * k +: 6] == 6'd1));
                    assert (seen_spare[k] == spare_valid[k]);
                    assert (seen_quiet[k] == quiet[7 * k + 6]);
                    assert (seen_head_ack[k] == head_ack[k]);
                    assert (seen_hold_ack[k] == hold_ack[k]);
                    assert (seen_credit[9 * k +: 9] == credit[9 * k +: 9]);
                end
            end

            // store reads of this gearbox in the scheduler's read pipeline
            assign in_flight[2 * k +: 2] = {1'b0, read_pipe[0] && read_sel[1:0] == k}
                                         + {1'b0, read_pipe[1] && read_sel[3:2] == k}
                                         + {1'b0, read_pipe[2] && read_sel[5:4] == k};

            gearbox_words u_words (
                .running       (~abandon[k] & ~flush[k] & gb_alive[k]),
                .in_segment    (in_segment[k]),
                .spare_valid   (spare_valid[k]),
                .words_left    (words_left[6 * k +: 6]),
                .pend_valid    (pend_valid[k]),
                .pend_length   (pend_fields[25 * k +: 8]),
                .read_left     (read_left[5 * k +: 5]),
                .read_busy     (read_busy[k]),
                .in_flight     (in_flight[2 * k +: 2]),
                .stage_valid   (stage_valid[k]),
                .head_toggle   (head_toggle[k]),
                .head_ack      (head_ack[k]),
                .head_ack_core (head_ack_core[k]),
                .head_length   (head_hdr[32 * k + 7 +: 8]),
                .hold_toggle   (hold_toggle[k]),
                .hold_ack      (hold_ack[k]),
                .hold_ack_core (hold_ack_core[k])
            );
        end
    endgenerate

    // A segment's first store read stands alone and is granted when raised
    always @* begin
        if (rst_core_sn) begin
            assert ((rd_first & (rd_first - 4'd1)) == 4'd0);
            assert ((rd_first & ~flush & ~rd_req) == 4'd0);
        end
    end

    // =======================================================================
    // Holding register when asked
    // =======================================================================

    // The carrier side reads its state at the clk_car edge that ends
    // phase 3. A payload word is then due from the holding register when
    // the segment is open and no upper half waits in the spare register.
    wire [3:0] asks;

    assign asks = in_segment & ~spare_valid & ~abandon;

    always @* begin
        if (car_phase == 2'd3) begin
            assert (!(asks[0] && !hold_full[0]));
            assert (!(asks[1] && !hold_full[1]));
            assert (!(asks[2] && !hold_full[2]));
            assert (!(asks[3] && !hold_full[3]));
        end
    end

    // =======================================================================
    // Covers
    // =======================================================================

    // A word that reached the stage register in the core cycle before its
    // load, asked for at the next clk_car edge: the case with no slack.
    reg [3:0] stage_before;
    reg [3:0] tight;

    always @(posedge clk_core_g) begin
        stage_before <= stage_valid;
        if (car_phase == 2'd0) begin
            tight <= load_hold & ~stage_before;
        end
    end

    always @* begin
        if (car_phase == 2'd3) begin
            cover (asks[0] && hold_full[0] && tight[0] && tx_sof[0]);
            cover (asks[0] && hold_full[0] && tight[0] && tx_valid[0] && !tx_sof[0]);
        end
    end

    // The flag is read low only while the carrier side abandons, where it
    // decides just whether tx_data loads under a low tx_valid.
    always @* begin
        if (car_phase == 2'd3) begin
            cover (in_segment[0] && !spare_valid[0] && abandon[0] && !hold_full[0]);
        end
    end

endmodule

// ===========================================================================
// Store words of one gearbox, counted on both sides
// ===========================================================================

// The carrier side needs half its carrier words left, less one in the spare
// register, rounded up. The core side holds them in the holding register,
// the stage register, the store read in flight and the words still to be
// read. A segment given or with its header loaded but not sent is the next
// one, whose words may already be read while the carrier side still sends
// the current one.
module gearbox_words (
    input  wire       running,
    input  wire       in_segment,
    input  wire       spare_valid,
    input  wire [5:0] words_left,
    input  wire       pend_valid,
    input  wire [7:0] pend_length,
    input  wire [4:0] read_left,
    input  wire       read_busy,
    input  wire [1:0] in_flight,
    input  wire       stage_valid,
    input  wire       head_toggle,
    input  wire       head_ack,
    input  wire       head_ack_core,
    input  wire [7:0] head_length,
    input  wire       hold_toggle,
    input  wire       hold_ack,
    input  wire       hold_ack_core
);

    wire       hold_word;
    wire       head_waits;
    wire       next_given;
    wire [5:0] carrier_needs;
    wire       hold_next;
    wire [5:0] core_has;
    wire [4:0] head_store_words;
    wire [4:0] pend_store_words;

    assign hold_word        = (hold_toggle != hold_ack);
    assign head_waits       = (head_toggle != head_ack);
    assign next_given       = pend_valid | head_waits;
    assign carrier_needs    = (words_left - {5'd0, spare_valid} + 6'd1) >> 1;
    assign hold_next        = hold_word & (!in_segment || carrier_needs == 6'd0);
    assign core_has         = {5'd0, stage_valid} + {5'd0, read_busy} + {1'd0, read_left};
    assign head_store_words = head_length[7:3] + {4'd0, (head_length[2:0] != 3'd0)};
    assign pend_store_words = pend_length[7:3] + {4'd0, (pend_length[2:0] != 3'd0)};

    always @* begin
        if (running) begin
            // handshakes
            assert (in_flight == {1'b0, read_busy});
            assert (!(read_busy && stage_valid));
            assert (!(hold_word && hold_ack_core == hold_toggle));
            assert (!(head_waits && head_ack_core == head_toggle));

            // lengths
            assert (read_left <= 5'd16);
            if (head_waits) begin
                assert (head_length >= 8'd1 && head_length <= 8'd128);
            end
            if (pend_valid) begin
                assert (pend_length >= 8'd1 && pend_length <= 8'd128);
            end

            // current segment
            if (spare_valid) begin
                assert (in_segment);
            end
            if (in_segment) begin
                assert (words_left >= 6'd1 && words_left <= 6'd32);
                if (next_given) begin
                    assert (carrier_needs <= 6'd1);
                    assert (carrier_needs == 6'd0 || hold_word);
                end else begin
                    assert (carrier_needs == {5'd0, hold_word} + core_has);
                end
            end else if (!next_given) begin
                assert (!hold_word && core_has == 6'd0);
            end

            // next segment
            if (head_waits && !pend_valid) begin
                assert ({5'd0, hold_next} + core_has == {1'd0, head_store_words});
            end
            if (head_waits && pend_valid) begin
                assert ({4'd0, hold_next} == head_store_words);
                assert (core_has == {1'd0, pend_store_words});
            end
            if (pend_valid && !head_waits) begin
                assert (!hold_next);
                assert (core_has == {1'd0, pend_store_words});
            end
        end
    end

endmodule
