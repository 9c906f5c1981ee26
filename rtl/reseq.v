// ===========================================================================
// reseq.v - resequencer, expected number and segment release
// ===========================================================================

module reseq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_phase,
    input  wire [15:0]  set_timeout,

    // deframers
    input  wire [3:0]   word_seen,
    input  wire [3:0]   seg_open,
    input  wire [47:0]  seg_seq,
    input  wire [3:0]   seg_restart,
    input  wire [3:0]   seg_flag_done,
    input  wire [3:0]   seg_bad,

    // reorder buffer
    input  wire [63:0]  rob_rd_data,
    input  wire [3:0]   head_load,
    input  wire         rel_load,
    input  wire [3:0]   queued,
    input  wire         rel_issue,
    input  wire         rel_busy,
    input  wire [1:0]   rel_sel,
    input  wire         free_low,
    output wire         rel_start,
    output reg  [1:0]   rel_car,
    output wire [4:0]   rel_words,
    output wire         rel_credit,
    output wire [3:0]   drop,
    output wire [19:0]  drop_words,

    // decompressor
    output wire         rs_valid,
    input  wire         rs_ready,
    output wire [63:0]  rs_data,
    output wire [3:0]   rs_bytes,
    output wire         rs_sos,
    output wire         rs_eos,
    output wire         rs_first,
    output wire         rs_last,
    output wire [1:0]   rs_kind,
    output wire [1:0]   rs_mark,

    // status and events
    output wire [3:0]   rx_active,
    output reg          rx_acquiring,
    output reg          rx_restart_hold,
    output reg          ev_rx_skipped,
    output reg  [2:0]   ev_rx_dropped,
    output reg  [2:0]   ev_rx_bad,
    output reg          ev_rx_restart
);

    integer k;

    localparam [1:0] MARK_SKIP    = 2'b01;
    localparam [1:0] MARK_RESTART = 2'b10;

    function [2:0] count4;
        input [3:0] bits;
        begin
            count4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    // =======================================================================
    // Timeout setting
    // =======================================================================

    reg [15:0] timeout;

    // Sampled in the core cycle that ends at the next clk_cfg edge. A new
    // value, a cfg reset's default included, waits for the restart hold to
    // end, because the hold and the activity counts must keep the value
    // that the far end's window was counted with.
    reg hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout <= 16'd1140;
        end else if (cfg_phase & ~hold) begin
            timeout <= (set_timeout < 16'd64) ? 16'd64 : set_timeout;
        end
    end

    // =======================================================================
    // Heads
    // =======================================================================

    reg  [3:0]  head_valid;
    wire [47:0] head_seq;
    wire [3:0]  head_first;
    wire [3:0]  head_last;
    wire [7:0]  head_kind;
    wire [3:0]  head_restart;
    wire [3:0]  head_window;
    wire [31:0] head_length;
    wire [19:0] head_used;
    wire [3:0]  head_trunc;

    reg  [11:0] expected;
    reg  [3:0]  head_idle;
    reg  [3:0]  head_later;
    reg  [3:0]  head_behind;
    reg  [3:0]  head_equal;
    reg  [11:0] distance;

    // position of each head against E
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            distance       = head_seq[12*k +: 12] - expected;
            head_idle[k]   = (head_kind[2*k +: 2] == 2'd3);
            head_equal[k]  = head_valid[k] & (distance == 12'd0);
            head_later[k]  = head_valid[k] & (distance != 12'd0) & ~distance[11];
            head_behind[k] = head_valid[k] & distance[11];
        end
    end

    // =======================================================================
    // Rules
    // =======================================================================

    reg        acquiring;
    reg        candidate;
    reg  [1:0] refine;
    reg [1:0]  hold_part;
    reg [15:0] hold_count;
    reg [15:0] timer;
    reg        stale;
    reg [16:0] stale_count;
    reg        skip_pend;
    reg        restart_pend;
    wire       mark_go;
    wire [3:0] active;

    reg  [7:0] window_lag;
    reg  [3:0] lag_none;
    reg  [3:0] lag_one;
    reg  [3:0] head_fresh;
    reg  [35:0] flag_wait;
    reg  [3:0] waiting;
    wire       hold_drop;
    wire       flagged_due;
    wire       hold_renew;
    wire [3:0] old;
    wire       restart_seen;
    wire       normal;

    // A flagged segment that is still arriving, waits in the buffer, or
    // whose release waits on m_axis, renews the hold as its head does. A
    // count that only paused could resume one cycle short of its end while
    // the head is still up to 13 cycles away. No head is fetched for the
    // carrier under release, so its header register still holds the
    // released segment's RESTART.
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            waiting[k] = (flag_wait[9*k +: 9] != 9'd0);
        end
    end

    assign flagged_due  = |(seg_open & seg_restart) | |waiting | (rel_busy & head_restart[rel_sel]);
    assign hold_drop    = hold & (hold_part == 2'd0);
    assign hold_renew   = hold & (hold_part != 2'd0) & (|(head_valid & head_restart) | flagged_due);

    // A carrier brings its old segments, then the flagged ones of a restart
    // window, then plain ones again, and its deframer marks the first kept
    // segment of each window. window_lag counts, for each carrier, the
    // restarts of this hold whose window mark it has not yet shown. Its
    // heads are new numbering once it has shown them all, or when the head
    // carries the last one's mark; the first part drops the others as old,
    // flagged or not. A marked head starts a restart outside the hold, and
    // a further one inside it on a carrier that has shown every window of
    // the hold; it counts in its first cycle alone.
    wire [3:0] window_new;
    wire [3:0] current;
    wire       first_part_end;
    wire [3:0] stream_idle;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            lag_none[k] = (window_lag[2*k +: 2] == 2'd0);
            lag_one[k]  = (window_lag[2*k +: 2] == 2'd1);
        end
    end

    // A carrier that brings nothing when the first part ends was down
    // through the window, so its count is cleared, or its later windows
    // would all be dropped as old.
    assign first_part_end = hold & (hold_part == 2'd0) & |active & (hold_count + 16'd1 >= timeout) & ~restart_seen;
    assign stream_idle    = ~queued & ~head_valid & ~seg_open & ~({4{rel_busy}} & (4'd1 << rel_sel));

    assign window_new   = head_valid & head_fresh & head_window;
    assign current      = lag_none | (lag_one & head_window);
    assign old          = head_valid & ~current & {4{hold_drop}};
    assign restart_seen = |(head_valid & head_restart & ~{4{hold}})
                        | |(window_new & (~{4{hold}} | lag_none));
    assign normal       = ~acquiring & ~restart_seen;

    // rule 1, drop
    wire [3:0] gone;
    wire [3:0] behind_data;

    assign gone        = head_behind | (head_idle & head_equal) | old;
    assign behind_data = head_behind & ~head_idle;

    // rule 2, release or drop a truncated head
    wire [3:0] at_expected;
    wire [3:0] ready_c;
    wire [3:0] cut_c;
    wire       out_free;
    wire       deliver;
    wire       cut;

    assign at_expected = head_equal & ~head_idle & ~old;
    assign ready_c     = at_expected & ~head_trunc;
    assign cut_c       = at_expected & head_trunc;
    assign out_free    = ~rel_busy & ~skip_pend & ~restart_pend;
    assign deliver     = normal & |ready_c & out_free;
    assign cut         = normal & |cut_c;

    // rule 3, skip
    // A carrier whose next head is still being read may hold E, even when it
    // has fallen silent, so no number is skipped until that head is loaded.
    wire       fetching;

    assign fetching = |(queued & ~head_valid);

    // Nothing is skipped in a cycle that drops a head, because the next
    // segment of that stream may be E and is not yet being read.
    wire [3:0] passed;
    wire       missing;
    wire       all_passed;
    wire       expired;
    wire       skip;

    assign passed     = head_later & ~old;
    assign missing    = ~|at_expected;
    assign all_passed = |active & ~|(active & ~passed);
    assign expired    = (timer >= timeout);
    assign skip       = normal & missing & ~fetching & ~|gone & (all_passed | expired | free_low);

    always @(*) begin
        rel_car = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (ready_c[k]) begin
                rel_car = k[1:0];
            end
        end
    end

    // Acquisition takes the first head, then an older one for up to three
    // steps. After a restart the heads without RESTART are dropped, so the
    // number comes from a flagged head.
    reg  [3:0]  eligible;
    reg  [3:0]  older;
    reg  [3:0]  choice;
    reg  [11:0] choice_seq;

    always @(*) begin
        eligible   = head_valid & ~old;
        older      = eligible & head_behind;
        choice     = candidate ? older : eligible;
        choice_seq = 12'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (choice[k]) begin
                choice_seq = head_seq[12*k +: 12];
            end
        end
    end

    wire acquire_first;
    wire acquire_older;
    wire stale_drop;
    wire acquire_done;
    wire resync;
    wire advance;
    wire expected_load;

    assign acquire_first = acquiring & ~restart_seen & ~candidate & |eligible;
    assign acquire_older = acquiring & ~restart_seen & candidate & |older & (refine != 2'd3);
    assign acquire_done  = acquiring & ~restart_seen & candidate & ~acquire_older;
    assign stale_drop    = |(behind_data & drop);
    assign resync        = normal & stale & stale_drop & (stale_count >= {1'b0, timeout}) & ~deliver;
    assign advance       = deliver | cut | skip;
    assign expected_load = advance | acquire_first | acquire_older;

    // drops go to the reorder buffer in the same cycle
    assign drop = normal ? (gone | cut_c) : (acquiring & ~restart_seen ? old : 4'd0);

    // counted drops: data heads behind E or old after a restart
    wire [3:0] drop_count;

    assign drop_count = drop & ~head_idle & (old | (head_behind & {4{normal}}));

    // =======================================================================
    // Expected number and timers
    // =======================================================================

    // the awaited number is arriving on some carrier
    reg awaited;

    always @(*) begin
        awaited = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            if (seg_open[k] & (seg_seq[12*k +: 12] == expected)) begin
                awaited = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected     <= 12'd0;
            acquiring    <= 1'b1;
            candidate    <= 1'b0;
            refine       <= 2'd0;
            hold         <= 1'b0;
            hold_part    <= 2'd0;
            hold_count   <= 16'd0;
            timer        <= 16'd0;
            stale        <= 1'b0;
            stale_count  <= 17'd0;
            skip_pend    <= 1'b0;
            restart_pend <= 1'b0;
            window_lag   <= 8'd0;
            head_fresh   <= 4'd0;
            flag_wait    <= 36'd0;
        end else begin
            // E
            if (acquire_first | acquire_older) begin
                expected <= choice_seq;
            end else if (advance) begin
                expected <= expected + 12'd1;
            end

            // acquisition
            if (restart_seen | resync) begin
                acquiring <= 1'b1;
                candidate <= 1'b0;
            end else if (acquire_first) begin
                candidate <= 1'b1;
                refine    <= 2'd0;
            end else if (acquire_older) begin
                refine <= refine + 2'd1;
            end else if (acquire_done) begin
                acquiring <= 1'b0;
            end

            // Restart hold, three parts of one timeout each. Only cycles with
            // an active carrier count. A head with RESTART in the last two
            // parts starts them again: the far end's window stops while its
            // carriers are down, but the count here runs on for a timeout
            // after their last word, so without it a long fall let the hold
            // end inside the window and detect the same restart twice.
            if (restart_seen) begin
                hold       <= 1'b1;
                hold_part  <= 2'd0;
                hold_count <= 16'd0;
            end else if (hold_renew) begin
                hold_part  <= 2'd1;
                hold_count <= 16'd0;
            end else if (hold & |active) begin
                if (hold_count + 16'd1 >= timeout) begin
                    hold_count <= 16'd0;
                    hold_part  <= hold_part + 2'd1;
                    if (hold_part == 2'd2) begin
                        hold <= 1'b0;
                    end
                end else begin
                    hold_count <= hold_count + 16'd1;
                end
            end

            // windows of this hold that each carrier has yet to show
            head_fresh <= head_load;
            for (k = 0; k < 4; k = k + 1) begin
                if (restart_seen & ~hold) begin
                    window_lag[2*k +: 2] <= (window_new[k] | (head_valid[k] & head_restart[k])) ? 2'd0 : 2'd1;
                end else if (restart_seen & ~window_new[k] & (window_lag[2*k +: 2] != 2'd3)) begin
                    window_lag[2*k +: 2] <= window_lag[2*k +: 2] + 2'd1;
                end else if (~restart_seen & window_new[k] & ~lag_none[k]) begin
                    window_lag[2*k +: 2] <= window_lag[2*k +: 2] - 2'd1;
                end else if (first_part_end & stream_idle[k]) begin
                    window_lag[2*k +: 2] <= 2'd0;
                end
            end

            // Flagged segments kept in the buffer and not yet loaded as
            // heads, idle ones included, counted from their end at the
            // deframer
            for (k = 0; k < 4; k = k + 1) begin
                flag_wait[9*k +: 9] <= flag_wait[9*k +: 9] + {8'd0, seg_flag_done[k]}
                                     - {8'd0, head_load[k] & rob_rd_data[15]};
            end

            // missing-number timer
            if (expected_load) begin
                timer <= 16'd0;
            end else if (normal & missing & |passed & ~awaited & (timer != 16'hffff)) begin
                timer <= timer + 16'd1;
            end

            // Behind heads are watched for a window of two timeouts. The
            // expected number is acquired again only if they are still
            // being dropped after one timeout with nothing released, so a
            // single stale segment on an idle link starts no acquisition.
            if (deliver | ~normal | resync | (stale_count >= {timeout, 1'b0})) begin
                stale       <= 1'b0;
                stale_count <= 17'd0;
            end else if (stale) begin
                stale_count <= stale_count + 17'd1;
            end else if (stale_drop) begin
                stale <= 1'b1;
            end

            // markers
            if (restart_seen) begin
                restart_pend <= 1'b1;
            end else if (mark_go & restart_pend) begin
                restart_pend <= 1'b0;
            end
            if (restart_seen) begin
                skip_pend <= 1'b0;
            end else if (skip | cut | resync) begin
                skip_pend <= 1'b1;
            end else if (mark_go & ~restart_pend) begin
                skip_pend <= 1'b0;
            end
        end
    end

    // =======================================================================
    // Head registers
    // =======================================================================

    wire [3:0] head_clear;

    assign head_clear = drop | ((deliver ? 4'd1 : 4'd0) << rel_car);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 4'd0;
        end else begin
            head_valid <= (head_valid & ~head_clear) | head_load;
        end
    end

    // head headers, one clock gate each
    genvar car;
    generate
        for (car = 0; car < 4; car = car + 1) begin : g_head
            wire       head_clk;
            reg [30:0] header;
            reg        window;

            lag_clk_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load[car]),
                .test_enable (scan_en),
                .gclk        (head_clk)
            );

            always @(posedge head_clk) begin
                header <= {rob_rd_data[37:32], rob_rd_data[31:7]};
            end

            // window mark, a bank too small to gate
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    window <= 1'b0;
                end else if (head_load[car]) begin
                    window <= rob_rd_data[38];
                end
            end

            assign head_window[car]         = window;
            assign head_trunc[car]          = header[30];
            assign head_used[5*car +: 5]    = header[29:25];
            assign head_seq[12*car +: 12]   = header[24:13];
            assign head_first[car]          = header[12];
            assign head_last[car]           = header[11];
            assign head_kind[2*car +: 2]    = header[10:9];
            assign head_restart[car]        = header[8];
            assign head_length[8*car +: 8]  = header[7:0];
        end
    endgenerate

    assign rel_start  = deliver;
    assign rel_words  = head_used[5*rel_car +: 5];
    assign drop_words = head_used;

    // =======================================================================
    // Active carriers
    // =======================================================================

    reg [63:0] quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet <= 64'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (word_seen[k]) begin
                    quiet[16*k +: 16] <= timeout;
                end else if (active[k]) begin
                    quiet[16*k +: 16] <= quiet[16*k +: 16] - 16'd1;
                end
            end
        end
    end

    generate
        for (car = 0; car < 4; car = car + 1) begin : g_active
            assign active[car] = (quiet[16*car +: 16] != 16'd0);
        end
    endgenerate

    assign rx_active = active;

    // =======================================================================
    // Release words
    // =======================================================================

    // Each read word gets its byte count and flags when it is issued, and
    // they travel alongside the three-cycle read.
    reg [7:0] rel_rest;
    reg [3:0] rel_flags;
    reg       rel_sos;
    reg [9:0] info1;
    reg [9:0] info2;
    reg [9:0] info3;

    wire [3:0] issue_bytes;
    wire       issue_eos;

    assign issue_eos   = (rel_rest <= 8'd8);
    assign issue_bytes = issue_eos ? rel_rest[3:0] : 4'd8;

    always @(posedge clk) begin
        if (deliver) begin
            rel_rest  <= head_length[8*rel_car +: 8];
            rel_flags <= {head_first[rel_car], head_last[rel_car], head_kind[2*rel_car +: 2]};
        end else if (rel_issue) begin
            rel_rest <= rel_rest - 8'd8;
        end
        info1 <= {rel_flags, rel_sos, issue_eos, issue_bytes};
        info2 <= info1;
        info3 <= info2;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_sos <= 1'b0;
        end else if (deliver) begin
            rel_sos <= 1'b1;
        end else if (rel_issue) begin
            rel_sos <= 1'b0;
        end
    end

    // =======================================================================
    // Output queue
    // =======================================================================

    // Four entries hold the words in flight from the buffer. A beat passes
    // straight to rs_* when the queue is empty, so a word that is read in
    // one cycle is taken three cycles later and the read rate can be one
    // word a cycle.
    wire [303:0] queue;
    reg  [1:0]   queue_wr;
    reg  [1:0]   queue_rd;
    reg  [2:0]   queue_count;
    reg  [2:0]   owed;
    wire [75:0]  in_beat;
    wire         in_valid;
    wire [75:0]  out_beat;
    wire         take;
    wire         queue_push;
    wire         queue_pop;

    // a marker waits for every word of the segments before it
    assign mark_go  = (restart_pend | skip_pend) & ~rel_busy & (owed == queue_count) & (owed != 3'd4);
    assign in_valid = rel_load | mark_go;
    assign in_beat  = rel_load ? {2'b00, info3, rob_rd_data}
                               : {(restart_pend ? MARK_RESTART : MARK_SKIP), 10'd0, 64'd0};
    assign out_beat = (queue_count == 3'd0) ? in_beat : queue[76*queue_rd +: 76];

    assign rs_valid   = (queue_count != 3'd0) | in_valid;
    assign take       = rs_valid & rs_ready;
    assign queue_push = in_valid & ((queue_count != 3'd0) | ~rs_ready);
    assign queue_pop  = (queue_count != 3'd0) & rs_ready;
    assign rel_credit = (owed != 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr    <= 2'd0;
            queue_rd    <= 2'd0;
            queue_count <= 3'd0;
            owed        <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_wr <= queue_wr + 2'd1;
            end
            if (queue_pop) begin
                queue_rd <= queue_rd + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            owed        <= owed + {2'd0, rel_issue | mark_go} - {2'd0, take};
        end
    end

    // queue entries, one clock gate each
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_queue
            wire       entry_clk;
            reg [75:0] entry;

            lag_clk_gate u_entry_gate (
                .clk         (clk),
                .enable      (queue_push & (queue_wr == slot)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= in_beat;
            end

            assign queue[76*slot +: 76] = entry;
        end
    endgenerate

    assign rs_mark  = out_beat[75:74];
    assign rs_first = out_beat[73];
    assign rs_last  = out_beat[72];
    assign rs_kind  = out_beat[71:70];
    assign rs_sos   = out_beat[69];
    assign rs_eos   = out_beat[68];
    assign rs_bytes = out_beat[67:64];
    assign rs_data  = out_beat[63:0];

    // =======================================================================
    // Status and events
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_acquiring    <= 1'b1;
            rx_restart_hold <= 1'b0;
            ev_rx_skipped   <= 1'b0;
            ev_rx_dropped   <= 3'd0;
            ev_rx_bad       <= 3'd0;
            ev_rx_restart   <= 1'b0;
        end else begin
            rx_acquiring    <= acquiring;
            rx_restart_hold <= hold;
            ev_rx_skipped   <= skip;
            ev_rx_dropped   <= count4(drop_count);
            ev_rx_bad       <= count4(seg_bad);
            ev_rx_restart   <= restart_seen;
        end
    end

endmodule
