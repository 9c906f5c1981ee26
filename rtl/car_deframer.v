// ===========================================================================
// car_deframer.v - carrier RX capture, header check and word assembly
// ===========================================================================

module car_deframer #(
    parameter SLOT = 0
) (
    input  wire        clk_car,
    input  wire        rst_car_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  car_phase,

    // carrier RX port
    input  wire [31:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_sof,

    // reorder buffer
    output wire        buf_resv,
    output wire        buf_pay,
    output wire        buf_fill,
    input  wire        buf_space,
    output reg         pay_pend,
    output wire [63:0] pay_data,
    input  wire        pay_ack,
    output reg         fill_pend,
    output wire [38:0] fill_data,
    input  wire        fill_ack,

    // resequencer
    output wire        word_seen,
    output wire        seg_open,
    output wire [11:0] seg_seq,
    output wire        seg_restart,
    output wire        seg_flag_done,
    output wire        seg_bad
);

    // =======================================================================
    // Carrier side
    // =======================================================================

    reg [31:0] car_data;
    reg        car_valid;
    reg        car_sof;
    reg        car_up;

    always @(posedge clk_car or negedge rst_car_n) begin
        if (!rst_car_n) begin
            car_valid <= 1'b0;
            car_sof   <= 1'b0;
            car_up    <= 1'b0;
        end else begin
            car_valid <= rx_valid;
            car_sof   <= rx_sof;
            car_up    <= 1'b1;
        end
    end

    always @(posedge clk_car) begin
        car_data <= rx_data;
    end

    // =======================================================================
    // Core capture
    // =======================================================================

    reg [31:0] word_data;
    reg        word_valid;
    reg        word_sof;
    reg        word_up;

    // sampled in the core cycle that ends at the next clk_car edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_sof   <= 1'b0;
            word_up    <= 1'b0;
        end else if (car_phase == 2'd3) begin
            word_valid <= car_valid;
            word_sof   <= car_sof;
            word_up    <= car_up;
        end
    end

    wire word_clk;

    lag_clk_gate u_word_gate (
        .clk         (clk),
        .enable      (car_phase == 2'd3),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always @(posedge word_clk) begin
        word_data <= car_data;
    end

    // Each deframer acts in its own core cycle of the clk_car period, so the
    // reorder buffer sees at most one slot allocation per cycle.
    localparam [1:0] SLOT_PHASE = SLOT;

    wire slot;
    wire word_in;

    assign slot    = (car_phase == SLOT_PHASE);
    assign word_in = slot & word_valid;

    // =======================================================================
    // Header check
    // =======================================================================

    wire [1:0] hdr_kind;
    wire [7:0] hdr_length;
    wire       hdr_idle;
    wire       crc_ok;
    wire       length_ok;
    wire       hdr_ok;
    wire [5:0] hdr_words;
    wire [6:0] word_crc;

    lag_crc7 u_crc (
        .fields (word_data[31:7]),
        .crc    (word_crc)
    );

    assign hdr_kind   = word_data[17:16];
    assign hdr_length = word_data[14:7];
    assign hdr_idle   = (hdr_kind == 2'd3);
    assign crc_ok     = (word_crc == word_data[6:0]);
    assign length_ok  = hdr_idle ? (hdr_length == 8'd0)
                                 : ((hdr_length != 8'd0) & (~hdr_length[7] | (hdr_length[6:0] == 7'd0)));
    assign hdr_ok     = crc_ok & length_ok;
    assign hdr_words  = hdr_length[7:2] + {5'd0, (hdr_length[1:0] != 2'd0)};

    // =======================================================================
    // Segment state
    // =======================================================================

    reg        in_seg;
    reg        half;
    reg [5:0]  need;
    reg [4:0]  used;
    reg [31:0] seg_hdr;
    reg        seg_mark;
    reg        last_flag;
    reg        mark_due;
    reg        kept_idle;
    reg        idle_wait;
    reg [8:0]  silence;
    reg        bad_late;

    // word classes
    wire hdr_in;
    wire payload;
    wire last_word;
    wire pay_alloc;
    wire pay_ok;
    wire pay_fail;

    assign hdr_in    = word_in & word_sof;
    assign payload   = word_in & ~word_sof & in_seg;
    assign last_word = (need == 6'd1);
    assign pay_alloc = payload & (half | last_word);
    assign pay_ok    = pay_alloc & buf_space;
    assign pay_fail  = pay_alloc & ~buf_space;

    // Segment ends. A carrier reset loses words, so the segment open at
    // that time is truncated. Later payload words could belong to a
    // segment whose header was lost.
    wire end_ok;
    wire end_early;
    wire end_silent;
    wire end_down;
    wire end_trunc;
    wire seg_end;
    wire [4:0] end_used;

    assign end_ok     = payload & last_word & buf_space;
    assign end_early  = hdr_in & in_seg;
    assign end_silent = slot & ~word_valid & in_seg & (silence == 9'd319);
    assign end_down   = slot & ~word_up & in_seg;
    assign end_trunc  = pay_fail | end_early | end_silent | end_down;
    assign seg_end    = end_ok | end_trunc;
    assign end_used   = used + {4'd0, end_ok};

    // New headers. An idle header without RESTART equal to the last header
    // kept, itself an idle one, tells the resequencer nothing new and is
    // not stored, so that the keep-alives of a long pause take one buffer
    // word a carrier. Flagged ones are all kept for the restart hold.
    wire new_data;
    wire new_idle;
    wire same_idle;
    wire hdr_reject;

    assign same_idle  = hdr_in & hdr_ok & hdr_idle & ~word_data[15] & kept_idle & (word_data[31:15] == seg_hdr[31:15]);
    assign new_data   = hdr_in & hdr_ok & ~hdr_idle & buf_space;
    assign new_idle   = hdr_in & hdr_ok & hdr_idle & buf_space & ~same_idle;
    assign hdr_reject = hdr_in & ~(new_data | new_idle | same_idle);

    // An idle header is written one cycle or more after its slot is
    // reserved, because the header word of a segment cut short by it may
    // still be waiting for the write port.
    wire fill_free;
    wire idle_go;

    assign fill_free = ~fill_pend | fill_ack;
    assign idle_go   = idle_wait & fill_free & ~seg_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_seg    <= 1'b0;
            half      <= 1'b0;
            need      <= 6'd0;
            used      <= 5'd0;
            idle_wait <= 1'b0;
            silence   <= 9'd0;
            bad_late  <= 1'b0;
        end else begin
            // payload words
            if (payload) begin
                half <= ~half;
                need <= need - 6'd1;
            end
            if (pay_ok) begin
                used <= used + 5'd1;
            end
            if (seg_end) begin
                in_seg <= 1'b0;
            end

            // segment start
            if (new_data) begin
                in_seg <= 1'b1;
                half   <= 1'b0;
                need   <= hdr_words;
                used   <= 5'd0;
            end

            // idle header
            if (new_idle) begin
                idle_wait <= 1'b1;
            end else if (idle_go) begin
                idle_wait <= 1'b0;
            end

            // silence
            if (slot) begin
                if (word_valid | ~in_seg) begin
                    silence <= 9'd0;
                end else begin
                    silence <= silence + 9'd1;
                end
            end

            bad_late <= end_trunc & hdr_reject;
        end
    end

    // A header with RESTART after one without starts a restart window on
    // this carrier. The start is marked on the first segment that the
    // buffer keeps, so that a window whose first segments were dropped
    // whole for want of space is still seen at the resequencer.
    wire hdr_accept;
    wire window_start;

    assign hdr_accept   = hdr_in & hdr_ok & ~same_idle;
    assign window_start = word_data[15] & ~last_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_flag <= 1'b0;
            mark_due  <= 1'b0;
            seg_mark  <= 1'b0;
            kept_idle <= 1'b0;
        end else if (hdr_accept) begin
            kept_idle <= new_idle;
            last_flag <= word_data[15];
            mark_due  <= buf_space ? 1'b0 : (mark_due | window_start);
            seg_mark  <= buf_space ? (mark_due | window_start) : seg_mark;
        end
    end

    wire hdr_clk;

    lag_clk_gate u_hdr_gate (
        .clk         (clk),
        .enable      (new_data | new_idle),
        .test_enable (scan_en),
        .gclk        (hdr_clk)
    );

    always @(posedge hdr_clk) begin
        seg_hdr <= word_data;
    end

    // =======================================================================
    // Words for the reorder buffer
    // =======================================================================

    assign buf_resv = new_data | new_idle;
    assign buf_pay  = pay_ok;
    assign buf_fill = seg_end | idle_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pay_pend  <= 1'b0;
            fill_pend <= 1'b0;
        end else begin
            if (pay_ok) begin
                pay_pend <= 1'b1;
            end else if (pay_ack) begin
                pay_pend <= 1'b0;
            end
            if (buf_fill) begin
                fill_pend <= 1'b1;
            end else if (fill_ack) begin
                fill_pend <= 1'b0;
            end
        end
    end

    // payload pair, earlier word low
    reg  [31:0] pay_low;
    reg  [31:0] pay_high;
    wire        low_clk;
    wire        high_clk;

    lag_clk_gate u_low_gate (
        .clk         (clk),
        .enable      (payload & ~half),
        .test_enable (scan_en),
        .gclk        (low_clk)
    );

    lag_clk_gate u_high_gate (
        .clk         (clk),
        .enable      (payload),
        .test_enable (scan_en),
        .gclk        (high_clk)
    );

    always @(posedge low_clk) begin
        pay_low <= word_data;
    end

    always @(posedge high_clk) begin
        pay_high <= half ? word_data : 32'd0;
    end

    assign pay_data = {pay_high, pay_low};

    // header word with its buffer count and truncation flag
    reg  [37:0] fill_word;
    reg         fill_mark;
    wire        fill_clk;

    lag_clk_gate u_fill_gate (
        .clk         (clk),
        .enable      (buf_fill),
        .test_enable (scan_en),
        .gclk        (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_word <= idle_go ? {6'd0, seg_hdr} : {end_trunc, end_used, seg_hdr};
    end

    // the window mark beside the gated header word, a bank too small to gate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_mark <= 1'b0;
        end else if (buf_fill) begin
            fill_mark <= seg_mark;
        end
    end

    assign fill_data = {fill_mark, fill_word};

    // =======================================================================
    // Resequencer status
    // =======================================================================

    assign word_seen   = word_in;
    assign seg_open    = in_seg;
    assign seg_seq     = seg_hdr[31:20];
    assign seg_restart = seg_hdr[15];
    assign seg_flag_done = (seg_end | idle_go) & seg_hdr[15];
    assign seg_bad     = end_trunc | hdr_reject | bad_late;

endmodule
