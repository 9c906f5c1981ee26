// ===========================================================================
// car_gearbox.v - segment holding registers and carrier TX pacing
// ===========================================================================

module car_gearbox (
    // core side
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire [1:0]  car_phase,
    output wire        seg_req,
    input  wire        seg_give,
    input  wire [24:0] give_fields,
    input  wire [8:0]  give_addr,
    input  wire [4:0]  give_words,
    output wire        rd_req,
    output wire        rd_first,
    output wire [8:0]  rd_addr,
    input  wire        rd_grant,
    input  wire        rd_valid,
    input  wire [63:0] rd_data,
    output wire        unread_valid,
    output wire [8:0]  unread_addr,
    input  wire [7:0]  code,
    input  wire [7:0]  code_ahead,
    input  wire        code_ok,
    input  wire [31:0] idle_hdr,
    input  wire        car_down,

    // carrier side
    input  wire        clk_car,
    input  wire        rst_car_n,
    input  wire [7:0]  cap,
    output reg  [7:0]  cap_reg,
    output reg         alive,
    output reg         overdue,
    output reg         sent_toggle,
    output reg  [31:0] tx_data,
    output reg         tx_valid,
    output reg         tx_sof
);

    // =======================================================================
    // Core side
    // =======================================================================

    reg         pend_valid;
    reg  [24:0] pend_fields;
    reg  [7:0]  pend_code;
    reg  [8:0]  read_ptr;
    reg  [4:0]  read_left;
    reg         read_busy;
    reg         read_first;
    reg         stage_valid;
    reg  [63:0] stage;

    // loaded only when car_phase is 0 or 1 (header) or 0 to 2 (hold), read
    // by the carrier side
    reg  [31:0] head_hdr;
    reg  [7:0]  head_code;
    reg         head_toggle;
    reg  [63:0] hold;
    reg         hold_toggle;
    reg         core_run;

    // carrier side state, sampled when car_phase is 3
    reg         head_ack_core;
    reg         hold_ack_core;

    // carrier side state after its last edge, sampled when car_phase is 0
    reg         seen_alive;
    reg         seen_in_segment;
    reg         seen_last;
    reg         seen_spare;
    reg         seen_quiet;
    reg         seen_head_ack;
    reg         seen_hold_ack;
    reg  [8:0]  seen_credit;

    // carrier side registers
    reg         head_ack;
    reg         hold_ack;

    wire        flush;
    wire        phase_load;
    wire        phase_sample;
    wire        phase_open;
    wire        phase_head;
    wire        head_free;
    wire        hold_free;
    wire        load_head;
    wire        load_hold;
    wire        slot;

    // abandon on code 0 or carrier reset
    assign flush = (code == 8'd0) | car_down;

    assign phase_load   = (car_phase == 2'd0);
    assign phase_sample = (car_phase == 2'd3);
    assign phase_open   = ~phase_sample;
    assign phase_head   = ~car_phase[1];

    assign head_free = (head_toggle == head_ack_core);
    assign hold_free = (hold_toggle == hold_ack_core);
    assign load_head = phase_head & ~flush & pend_valid & head_free;
    assign load_hold = phase_open & ~flush & stage_valid & hold_free;

    // Header slot at the second clk_car edge from the sample. The carrier
    // side's next step is worked out from the sample with the code of the
    // coming edge, and the code of the edge after must not be 0, so that the
    // header always leaves there. A segment is cut only for such a slot, so
    // no numbered segment is left behind at a fall to code 0. The request
    // stands from phase 1 to the next phase 0, four core cycles, so that
    // the scheduler can serve all four carriers for one edge. A segment cut
    // in that phase 0 is loaded in phase 1.
    wire       seen_hold_full;
    wire       seen_word;
    wire       seen_send;
    wire [9:0] seen_sum;
    wire       seen_ends;
    wire       seen_credit_ok;

    assign seen_hold_full = (hold_toggle != seen_hold_ack);
    assign seen_word      = seen_in_segment ? (seen_spare | seen_hold_full) : (seen_quiet & code_ok);
    assign seen_send      = seen_word & (seen_credit >= 9'd255);
    assign seen_sum       = {1'b0, seen_credit} + {2'b00, code};
    assign seen_ends      = ~seen_in_segment | (seen_send & seen_last);
    assign seen_credit_ok = seen_send ? (seen_sum >= 10'd510) : (seen_sum >= 10'd255);

    assign slot = core_run & seen_alive & seen_ends & seen_credit_ok & (code != 8'd0) & (code_ahead != 8'd0);

    assign seg_req = ~flush & ~pend_valid & (head_toggle == seen_head_ack) & slot;

    assign rd_req   = ~flush & (read_left != 5'd0) & ~read_busy & ~stage_valid;
    assign rd_first = read_first;
    assign rd_addr  = read_ptr;

    assign unread_valid = (read_left != 5'd0);
    assign unread_addr  = read_ptr;

    // segment given by the scheduler
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pend_valid <= 1'b0;
        end else if (flush) begin
            pend_valid <= 1'b0;
        end else if (seg_give) begin
            pend_valid <= 1'b1;
        end else if (load_head) begin
            pend_valid <= 1'b0;
        end
    end

    wire pend_fields_clk;

    lag_clk_gate u_pend_fields_gate (
        .clk         (clk_core),
        .enable      (seg_give),
        .test_enable (scan_en),
        .gclk        (pend_fields_clk)
    );

    always @(posedge pend_fields_clk) begin
        pend_fields <= give_fields;
        pend_code   <= code;
    end

    // store reads
    wire read_ptr_clk;

    lag_clk_gate u_read_ptr_gate (
        .clk         (clk_core),
        .enable      ((seg_give | rd_grant) & ~flush),
        .test_enable (scan_en),
        .gclk        (read_ptr_clk)
    );

    always @(posedge read_ptr_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_ptr <= 9'd0;
        end else if (seg_give) begin
            read_ptr <= give_addr;
        end else begin
            read_ptr <= read_ptr + 9'd1;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_left   <= 5'd0;
            read_busy   <= 1'b0;
            read_first  <= 1'b0;
            stage_valid <= 1'b0;
        end else if (flush) begin
            read_left   <= 5'd0;
            read_busy   <= 1'b0;
            read_first  <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            if (seg_give) begin
                read_left <= give_words;
            end else if (rd_grant) begin
                read_left <= read_left - 5'd1;
            end

            if (seg_give) begin
                read_first <= 1'b1;
            end else if (rd_grant) begin
                read_first <= 1'b0;
            end

            if (rd_grant) begin
                read_busy <= 1'b1;
            end else if (rd_valid) begin
                read_busy <= 1'b0;
            end

            if (rd_valid) begin
                stage_valid <= 1'b1;
            end else if (load_hold) begin
                stage_valid <= 1'b0;
            end
        end
    end

    wire stage_clk;

    lag_clk_gate u_stage_gate (
        .clk         (clk_core),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage <= rd_data;
    end

    // registers read by the carrier side. core_run resets with the toggles,
    // so that a core reset never shows the carrier side half of them reset.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_toggle <= 1'b0;
            hold_toggle <= 1'b0;
            core_run    <= 1'b0;
        end else if (phase_load & car_down) begin
            head_toggle <= 1'b0;
            hold_toggle <= 1'b0;
            core_run    <= 1'b1;
        end else begin
            if (phase_load) begin
                core_run <= 1'b1;
            end
            if (load_head) begin
                head_toggle <= ~head_toggle;
            end
            if (load_hold) begin
                hold_toggle <= ~hold_toggle;
            end
        end
    end

    wire [6:0] pend_crc;

    lag_crc7 u_head_crc (
        .fields (pend_fields),
        .crc    (pend_crc)
    );

    wire head_hdr_clk;
    wire hold_clk;

    lag_clk_gate u_head_hdr_gate (
        .clk         (clk_core),
        .enable      (load_head),
        .test_enable (scan_en),
        .gclk        (head_hdr_clk)
    );

    // hold is read on the clk_car side. Its gate takes load_hold as it
    // stands, so the load keeps its phase across the boundary.
    lag_clk_gate u_hold_gate (
        .clk         (clk_core),
        .enable      (load_hold),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge head_hdr_clk) begin
        head_hdr  <= {pend_fields, pend_crc};
        head_code <= pend_code;
    end

    always @(posedge hold_clk) begin
        hold <= stage;
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_ack_core <= 1'b0;
            hold_ack_core <= 1'b0;
        end else if (phase_sample) begin
            head_ack_core <= head_ack;
            hold_ack_core <= hold_ack;
        end
    end

    // =======================================================================
    // Carrier side
    // =======================================================================

    reg         in_segment;
    reg  [5:0]  words_left;
    reg  [31:0] spare;
    reg         spare_valid;
    reg  [8:0]  credit;
    reg  [6:0]  quiet;
    reg  [7:0]  segment_code;
    reg  [8:0]  shadow_credit;
    reg  [5:0]  shadow_left;
    reg  [3:0]  slack;
    reg         ended;

    wire        head_full;
    wire        hold_full;
    wire        idle_due;
    wire        have_word;
    wire        send;
    wire [9:0]  credit_sum;
    wire [9:0]  shadow_sum;
    wire [5:0]  head_words;
    wire        send_payload;
    wire        send_head;
    wire        send_idle;
    wire        segment_end;
    wire        abandon;

    assign abandon = (code == 8'd0) | ~core_run;

    assign head_full = (head_toggle != head_ack);
    assign hold_full = (hold_toggle != hold_ack);
    assign idle_due  = quiet[6] & code_ok;

    assign have_word = in_segment ? (spare_valid | hold_full) : (head_full | idle_due);
    assign send      = have_word & (credit >= 9'd255);

    assign send_payload = send & in_segment;
    assign send_head    = send & ~in_segment & head_full;
    assign send_idle    = send & ~in_segment & ~head_full;
    assign segment_end  = send_payload & (words_left == 6'd1);

    assign credit_sum = {1'b0, credit} + {2'b00, code};
    assign shadow_sum = {1'b0, shadow_credit} + {2'b00, segment_code};

    // payload words from LENGTH
    assign head_words = head_hdr[14:9] + {5'd0, (head_hdr[8:7] != 2'd0)};

    // alive tells the core side that the carrier side is out of reset
    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            cap_reg <= 8'd0;
            alive   <= 1'b0;
        end else begin
            cap_reg <= cap;
            alive   <= 1'b1;
        end
    end

    // Pacing, credit kept through an abandon as when there is nothing to
    // send. The cycle after a segment's last word keeps its credit too,
    // because the next header, cut for the slot after it, is not loaded
    // yet; capping it there lost up to 2.5% of the rate at codes 129 to 254.
    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            ended <= 1'b0;
        end else begin
            ended <= segment_end & ~abandon;
        end
    end

    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            credit <= 9'd0;
        end else if (send & ~abandon) begin
            credit <= credit_sum[8:0] - 9'd255;
        end else if ((have_word | ended) & ~abandon) begin
            credit <= credit_sum[8:0];
        end else if (credit_sum >= 10'd255) begin
            credit <= 9'd255;
        end else begin
            credit <= credit_sum[8:0];
        end
    end

    // word select
    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            head_ack    <= 1'b0;
            hold_ack    <= 1'b0;
            in_segment  <= 1'b0;
            words_left  <= 6'd0;
            spare_valid <= 1'b0;
            sent_toggle <= 1'b0;
            quiet       <= 7'd64;
            tx_valid    <= 1'b0;
            tx_sof      <= 1'b0;
        end else if (abandon) begin
            head_ack    <= head_toggle;
            hold_ack    <= hold_toggle;
            in_segment  <= 1'b0;
            spare_valid <= 1'b0;
            tx_valid    <= 1'b0;
            tx_sof      <= 1'b0;
        end else begin
            tx_valid <= send;
            tx_sof   <= send & ~in_segment;

            if (send_payload) begin
                words_left <= words_left - 6'd1;
                if (segment_end) begin
                    in_segment <= 1'b0;
                end
                if (spare_valid) begin
                    spare_valid <= 1'b0;
                end else begin
                    hold_ack    <= ~hold_ack;
                    spare_valid <= (words_left != 6'd1);
                end
            end

            if (send_head) begin
                head_ack    <= ~head_ack;
                in_segment  <= 1'b1;
                words_left  <= head_words;
                sent_toggle <= ~sent_toggle;
            end

            if (send_head | send_idle) begin
                quiet <= 7'd1;
            end else if (!quiet[6]) begin
                quiet <= quiet + 7'd1;
            end
        end
    end

    always @(posedge clk_car) begin
        if (send_payload & ~spare_valid) begin
            spare <= hold[63:32];
        end
        if (send_payload) begin
            tx_data <= spare_valid ? spare : hold[31:0];
        end else if (send_head) begin
            tx_data <= head_hdr;
        end else if (send_idle) begin
            tx_data <= idle_hdr;
        end
    end

    // carrier side state for the core side's header slot, one core cycle
    // after the clk_car edge
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            seen_alive      <= 1'b0;
            seen_in_segment <= 1'b0;
            seen_last       <= 1'b0;
            seen_spare      <= 1'b0;
            seen_quiet      <= 1'b0;
            seen_head_ack   <= 1'b0;
            seen_hold_ack   <= 1'b0;
            seen_credit     <= 9'd0;
        end else if (phase_load) begin
            seen_alive      <= alive;
            seen_in_segment <= in_segment;
            seen_last       <= (words_left == 6'd1);
            seen_spare      <= spare_valid;
            seen_quiet      <= quiet[6];
            seen_head_ack   <= head_ack;
            seen_hold_ack   <= hold_ack;
            seen_credit     <= credit;
        end
    end

    // time on air against the code that the segment was cut for
    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            segment_code  <= 8'd0;
            shadow_credit <= 9'd0;
            shadow_left   <= 6'd0;
            slack         <= 4'd0;
            overdue       <= 1'b0;
        end else if (abandon) begin
            slack   <= 4'd0;
            overdue <= 1'b0;
        end else if (send_head) begin
            segment_code  <= head_code;
            shadow_credit <= 9'd0;
            shadow_left   <= head_words;
            slack         <= 4'd0;
            overdue       <= 1'b0;
        end else if (in_segment & ~segment_end) begin
            if (shadow_left != 6'd0) begin
                if (shadow_sum >= 10'd255) begin
                    shadow_credit <= shadow_sum[8:0] - 9'd255;
                    shadow_left   <= shadow_left - 6'd1;
                end else begin
                    shadow_credit <= shadow_sum[8:0];
                end
            end else if (slack != 4'd8) begin
                slack <= slack + 4'd1;
            end else begin
                overdue <= 1'b1;
            end
        end else begin
            slack   <= 4'd0;
            overdue <= 1'b0;
        end
    end

endmodule
