// ===========================================================================
// car_gearbox.v - segment holding registers and carrier TX pacing
// ===========================================================================

module car_gearbox (
    // core side
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [1:0]  car_phase,
    output wire        seg_req,
    input  wire        seg_give,
    input  wire [24:0] give_fields,
    input  wire [8:0]  give_addr,
    input  wire [4:0]  give_words,
    output wire        rd_req,
    output wire [8:0]  rd_addr,
    input  wire        rd_grant,
    input  wire        rd_valid,
    input  wire [63:0] rd_data,
    output wire        unread_valid,
    output wire [8:0]  unread_addr,
    input  wire [7:0]  code,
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
    reg  [8:0]  read_ptr;
    reg  [4:0]  read_left;
    reg         read_busy;
    reg         stage_valid;
    reg  [63:0] stage;

    // loaded only when car_phase is 0, read by the carrier side
    reg  [31:0] head_hdr;
    reg         head_toggle;
    reg  [63:0] hold;
    reg         hold_toggle;
    reg         core_run;

    // carrier side state, sampled when car_phase is 3
    reg         head_ack_core;
    reg         hold_ack_core;

    // carrier side registers
    reg         head_ack;
    reg         hold_ack;

    wire        flush;
    wire        phase_load;
    wire        phase_sample;
    wire        head_free;
    wire        hold_free;
    wire        load_head;
    wire        load_hold;

    function [6:0] crc7;
        input [24:0] fields;
        integer n;
        reg [6:0] c;
        reg       feedback;
        begin
            c = 7'd0;
            for (n = 24; n >= 0; n = n - 1) begin
                feedback = c[6] ^ fields[n];
                c = {c[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
            end
            crc7 = c;
        end
    endfunction

    // abandon on code 0 or carrier reset
    assign flush = (code == 8'd0) | car_down;

    assign phase_load   = (car_phase == 2'd0);
    assign phase_sample = (car_phase == 2'd3);

    assign head_free = (head_toggle == head_ack_core);
    assign hold_free = (hold_toggle == hold_ack_core);
    assign load_head = phase_load & ~flush & pend_valid & head_free;
    assign load_hold = phase_load & ~flush & stage_valid & hold_free;

    // next segment wanted once the last store word of this one is in hold
    assign seg_req = ~flush & ~pend_valid & (read_left == 5'd0) & ~read_busy & ~stage_valid;

    assign rd_req  = ~flush & (read_left != 5'd0) & ~read_busy & ~stage_valid;
    assign rd_addr = read_ptr;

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

    always @(posedge clk_core) begin
        if (seg_give) begin
            pend_fields <= give_fields;
        end
    end

    // store reads
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_ptr    <= 9'd0;
            read_left   <= 5'd0;
            read_busy   <= 1'b0;
            stage_valid <= 1'b0;
        end else if (flush) begin
            read_left   <= 5'd0;
            read_busy   <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            if (seg_give) begin
                read_ptr  <= give_addr;
                read_left <= give_words;
            end else if (rd_grant) begin
                read_ptr  <= read_ptr + 9'd1;
                read_left <= read_left - 5'd1;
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

    always @(posedge clk_core) begin
        if (rd_valid) begin
            stage <= rd_data;
        end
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

    always @(posedge clk_core) begin
        if (load_head) begin
            head_hdr <= {pend_fields, crc7(pend_fields)};
        end
        if (load_hold) begin
            hold <= stage;
        end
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

    // pacing
    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            credit <= 9'd255;
        end else if (abandon) begin
            credit <= 9'd255;
        end else if (send) begin
            credit <= credit_sum[8:0] - 9'd255;
        end else if (have_word) begin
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

    // time on air against the code when the header went out, which is the
    // code the segment was sized for unless it changed in the last words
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
            segment_code  <= code;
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
