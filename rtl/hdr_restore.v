// ===========================================================================
// hdr_restore.v - decompressor, frame reassembly and m_axis output
// ===========================================================================

module hdr_restore (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rst_por_n,

    // released segments
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [63:0]  rs_data,
    input  wire [3:0]   rs_bytes,
    input  wire         rs_sos,
    input  wire         rs_eos,
    input  wire         rs_first,
    input  wire         rs_last,
    input  wire [1:0]   rs_kind,
    input  wire [1:0]   rs_mark,

    // RX context table
    output reg          rxctx_en,
    output reg          rxctx_we,
    output reg  [8:0]   rxctx_addr,
    output wire [127:0] rxctx_wdata,
    input  wire [127:0] rxctx_rdata,

    // Ethernet out
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    // counter events
    output reg          ev_rx_frame,
    output reg          ev_rx_ctx_miss
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_OPEN    = 3'd1;
    localparam [2:0] ST_LOOKUP  = 3'd2;
    localparam [2:0] ST_HEADER  = 3'd3;
    localparam [2:0] ST_DISCARD = 3'd4;

    localparam [1:0] KIND_COMPRESSED = 2'd1;
    localparam [1:0] KIND_INSTALL    = 2'd2;

    // frame state
    reg  [2:0]   state;
    reg  [1:0]   lookup_wait;
    reg          lookup_valid;
    reg  [1:0]   frame_kind;
    reg  [1:0]   header_word;
    reg  [3:0]   id_prio;
    reg          close_pending;

    // held beat
    reg          hold_valid;
    reg          hold_final;
    reg  [63:0]  hold_data;
    reg  [3:0]   hold_bytes;

    // entry being installed, or the restored header fields
    reg  [126:0] entry;
    reg  [511:0] entry_valid;

    // output register and skid
    reg          out_valid;
    reg  [63:0]  out_data;
    reg  [7:0]   out_keep;
    reg          out_last;
    reg          out_open;
    reg          spare_valid;
    reg  [63:0]  spare_data;
    reg  [7:0]   spare_keep;
    reg          spare_last;

    // =======================================================================
    // Input decode
    // =======================================================================

    wire out_ready;
    wire take;
    wire take_data;
    wire take_mark;
    wire restart;
    wire start;
    wire append;
    wire open_append;
    wire word_final;
    wire frame_install;

    assign rs_ready = ~close_pending & out_ready & (state != ST_LOOKUP) & (state != ST_HEADER);

    assign take          = rs_valid & rs_ready;
    assign take_data     = take & (rs_mark == 2'b00);
    assign take_mark     = take & (rs_mark != 2'b00);
    assign restart       = take & rs_mark[1];
    assign start         = take_data & rs_sos & rs_first;
    assign append        = take_data & ~(rs_sos & rs_first);
    assign open_append   = append & (state == ST_OPEN);
    assign word_final    = rs_eos & rs_last;
    assign frame_install = frame_kind == KIND_INSTALL;

    // =======================================================================
    // Context lookup and install
    // =======================================================================

    wire lookup_done;
    wire lookup_hit;
    wire lookup_retry;
    wire sa_write;
    wire install_write;

    assign lookup_done   = (state == ST_LOOKUP) & (lookup_wait == 2'd2);
    assign lookup_hit    = lookup_valid & (rxctx_rdata[126:124] == entry[126:124]);
    assign lookup_retry  = lookup_done & lookup_hit & ~out_ready;
    assign sa_write      = open_append & frame_install & (header_word == 2'd1);
    assign install_write = open_append & frame_install & (header_word == 2'd2);

    assign rxctx_wdata = {1'b0, entry};

    // table port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxctx_en <= 1'b0;
            rxctx_we <= 1'b0;
        end else begin
            rxctx_en <= (start & (rs_kind == KIND_COMPRESSED)) | install_write | lookup_retry;
            rxctx_we <= install_write;
        end
    end

    // The address is stable for the whole lookup and no install or restart
    // can be taken meanwhile, so the bit is simply sampled every cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= entry_valid[rxctx_addr];
        end
    end

    // entry validity
    wire entry_valid_clk;

    lag_clk_gate u_entry_valid_gate (
        .clk         (clk),
        .enable      (restart | install_write),
        .test_enable (scan_en),
        .gclk        (entry_valid_clk)
    );

    always @(posedge entry_valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {512{1'b0}};
        end else if (restart) begin
            entry_valid <= {512{1'b0}};
        end else begin
            entry_valid[rxctx_addr] <= 1'b1;
        end
    end

    // Slices of entry and hold_data are written from blocks on different
    // gated clocks, which lint reports as multiple drivers. The vectors stay
    // whole so that their register names match the ungated RTL, which the
    // gating proof needs.

    // first word fields
    wire first_word_clk;

    lag_clk_gate u_first_word_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gclk        (first_word_clk)
    );

    always @(posedge first_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            rxctx_addr <= 9'd0;
            frame_kind <= 2'd0;
        end else begin
            rxctx_addr <= {rs_data[0], rs_data[15:8]};
            frame_kind <= rs_kind;
        end
    end

    always @(posedge first_word_clk) begin
        id_prio        <= rs_data[7:4];
        entry[126:124] <= rs_data[3:1];
        entry[95:48]   <= {rs_data[23:16], rs_data[31:24], rs_data[39:32],
                           rs_data[47:40], rs_data[55:48], rs_data[63:56]};
    end

    // SA, installed or looked up
    wire entry_sa_low_clk;
    wire entry_sa_high_clk;

    lag_clk_gate u_entry_sa_low_gate (
        .clk         (clk),
        .enable      (lookup_done | sa_write),
        .test_enable (scan_en),
        .gclk        (entry_sa_low_clk)
    );

    lag_clk_gate u_entry_sa_high_gate (
        .clk         (clk),
        .enable      (sa_write),
        .test_enable (scan_en),
        .gclk        (entry_sa_high_clk)
    );

    always @(posedge entry_sa_low_clk) begin
        if (sa_write) begin
            entry[31:0] <= {rs_data[23:16], rs_data[31:24], rs_data[39:32], rs_data[47:40]};
        end else begin
            entry[31:0] <= rxctx_rdata[31:0];
        end
    end

    always @(posedge entry_sa_high_clk) begin
        entry[47:32] <= {rs_data[7:0], rs_data[15:8]};
    end

    // VID and EtherType
    wire entry_vid_clk;
    wire entry_type_clk;

    lag_clk_gate u_entry_vid_gate (
        .clk         (clk),
        .enable      (lookup_done | install_write),
        .test_enable (scan_en),
        .gclk        (entry_vid_clk)
    );

    lag_clk_gate u_entry_type_gate (
        .clk         (clk),
        .enable      (install_write),
        .test_enable (scan_en),
        .gclk        (entry_type_clk)
    );

    always @(posedge entry_vid_clk) begin
        if (install_write) begin
            entry[123:112] <= {rs_data[3:0], rs_data[15:8]};
        end else begin
            entry[123:112] <= rxctx_rdata[123:112];
        end
    end

    always @(posedge entry_type_clk) begin
        entry[111:96] <= {rs_data[23:16], rs_data[31:24]};
    end

    // =======================================================================
    // Output beat
    // =======================================================================

    wire        header0_push;
    wire        header1_push;
    wire        hold_close;
    wire        out_push;
    wire [63:0] header0;
    wire [63:0] header1;
    wire        shift_short;
    reg  [63:0] beat_data;
    reg  [3:0]  beat_bytes;
    reg         beat_last;
    reg  [7:0]  beat_keep;

    assign header0_push = lookup_done & lookup_hit & out_ready;
    assign header1_push = (state == ST_HEADER) & out_ready;

    // The held beat leaves with tlast once its frame has ended, or when a
    // marker or a new frame cuts the open one.
    assign hold_close = hold_valid & out_ready &
                        ((state == ST_IDLE) | ((state == ST_OPEN) & (take_mark | start)));

    assign out_push = (close_pending & out_open) | header0_push | header1_push |
                      open_append | hold_close;

    // DA, SA, 0x8100 and TCI
    assign header0 = {rxctx_rdata[39:32], rxctx_rdata[47:40], rxctx_rdata[55:48],
                      rxctx_rdata[63:56], rxctx_rdata[71:64], rxctx_rdata[79:72],
                      rxctx_rdata[87:80], rxctx_rdata[95:88]};
    assign header1 = {entry[119:112], id_prio, entry[123:120], 8'h00, 8'h81,
                      entry[7:0], entry[15:8], entry[23:16], entry[31:24]};

    // last word of an install frame that fits in the shifted beat
    assign shift_short = word_final & (rs_bytes < 4'd3);

    always @(*) begin
        if (close_pending) begin
            beat_data  = 64'd0;
            beat_bytes = 4'd1;
            beat_last  = 1'b1;
        end else if (state == ST_LOOKUP) begin
            beat_data  = header0;
            beat_bytes = 4'd8;
            beat_last  = 1'b0;
        end else if (state == ST_HEADER) begin
            beat_data  = header1;
            beat_bytes = 4'd8;
            beat_last  = 1'b0;
        end else if (open_append & frame_install) begin
            beat_data  = {rs_data[15:0], hold_data[63:16]};
            beat_bytes = shift_short ? rs_bytes + 4'd6 : 4'd8;
            beat_last  = shift_short;
        end else if (open_append) begin
            beat_data  = hold_data;
            beat_bytes = hold_bytes;
            beat_last  = 1'b0;
        end else if (frame_install) begin
            beat_data  = {16'd0, hold_data[63:16]};
            beat_bytes = hold_bytes - 4'd2;
            beat_last  = 1'b1;
        end else begin
            beat_data  = hold_data;
            beat_bytes = hold_bytes;
            beat_last  = 1'b1;
        end
    end

    always @(*) begin
        case (beat_bytes)
            4'd1:    beat_keep = 8'h01;
            4'd2:    beat_keep = 8'h03;
            4'd3:    beat_keep = 8'h07;
            4'd4:    beat_keep = 8'h0F;
            4'd5:    beat_keep = 8'h1F;
            4'd6:    beat_keep = 8'h3F;
            4'd7:    beat_keep = 8'h7F;
            default: beat_keep = 8'hFF;
        endcase
    end

    // =======================================================================
    // Frame state
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_pending <= 1'b1;
        end else begin
            close_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= ST_IDLE;
            lookup_wait <= 2'd0;
            header_word <= 2'd0;
            hold_valid  <= 1'b0;
        end else if (start) begin
            header_word <= 2'd1;
            hold_valid  <= 1'b1;
            lookup_wait <= 2'd0;
            if (rs_kind == KIND_COMPRESSED) begin
                state <= ST_LOOKUP;
            end else if (word_final) begin
                state <= ST_IDLE;
            end else begin
                state <= ST_OPEN;
            end
        end else if (take_mark) begin
            state      <= ST_IDLE;
            hold_valid <= 1'b0;
        end else if (open_append) begin
            if (header_word != 2'd3) begin
                header_word <= header_word + 2'd1;
            end
            if (frame_install & shift_short) begin
                hold_valid <= 1'b0;
            end
            if (word_final) begin
                state <= ST_IDLE;
            end
        end else if (append & (state == ST_DISCARD)) begin
            if (word_final) begin
                state <= ST_IDLE;
            end
        end else if (state == ST_LOOKUP) begin
            if (lookup_wait != 2'd2) begin
                lookup_wait <= lookup_wait + 2'd1;
            end else if (!lookup_hit) begin
                hold_valid <= 1'b0;
                state      <= hold_final ? ST_IDLE : ST_DISCARD;
            end else if (out_ready) begin
                state <= ST_HEADER;
            end else begin
                // output full: read the entry again
                lookup_wait <= 2'd0;
            end
        end else if (state == ST_HEADER) begin
            if (out_ready) begin
                state <= hold_final ? ST_IDLE : ST_OPEN;
            end
        end else if (hold_close) begin
            hold_valid <= 1'b0;
        end
    end

    // held word, EtherType patched in after a hit
    wire hold_clk;
    wire hold_low_clk;

    lag_clk_gate u_hold_gate (
        .clk         (clk),
        .enable      (start | open_append),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    lag_clk_gate u_hold_low_gate (
        .clk         (clk),
        .enable      (start | open_append | header0_push),
        .test_enable (scan_en),
        .gclk        (hold_low_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_final <= 1'b0;
        end else begin
            hold_final <= word_final;
        end
    end

    always @(posedge hold_clk) begin
        hold_data[63:16] <= rs_data[63:16];
        hold_bytes       <= rs_bytes;
    end

    always @(posedge hold_low_clk) begin
        if (start | open_append) begin
            hold_data[15:0] <= rs_data[15:0];
        end else begin
            hold_data[15:0] <= {rxctx_rdata[103:96], rxctx_rdata[111:104]};
        end
    end

    // =======================================================================
    // Output register and skid
    // =======================================================================

    assign out_ready = ~spare_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!out_valid || m_axis_tready) begin
            out_valid   <= spare_valid | out_push;
            spare_valid <= 1'b0;
        end else if (out_push) begin
            spare_valid <= 1'b1;
        end
    end

    wire out_clk;
    wire spare_clk;

    lag_clk_gate u_out_gate (
        .clk         (clk),
        .enable      ((~out_valid | m_axis_tready) & (spare_valid | out_push)),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    lag_clk_gate u_spare_gate (
        .clk         (clk),
        .enable      (out_push),
        .test_enable (scan_en),
        .gclk        (spare_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 64'd0;
            out_keep <= 8'd0;
            out_last <= 1'b0;
        end else begin
            out_data <= spare_valid ? spare_data : beat_data;
            out_keep <= spare_valid ? spare_keep : beat_keep;
            out_last <= spare_valid ? spare_last : beat_last;
        end
    end

    always @(posedge spare_clk) begin
        spare_data <= beat_data;
        spare_keep <= beat_keep;
        spare_last <= beat_last;
    end

    assign m_axis_tdata  = out_data;
    assign m_axis_tkeep  = out_keep;
    assign m_axis_tlast  = out_last;
    assign m_axis_tvalid = out_valid;

    // Frame boundary on m_axis, kept through a core reset so that a frame
    // cut by the reset can be closed afterwards.
    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            out_open <= 1'b0;
        end else if (out_valid & m_axis_tready) begin
            out_open <= ~out_last;
        end
    end

    // =======================================================================
    // Counter events
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_rx_frame    <= 1'b0;
            ev_rx_ctx_miss <= 1'b0;
        end else begin
            ev_rx_frame    <= out_valid & m_axis_tready & out_last;
            ev_rx_ctx_miss <= lookup_done & ~lookup_hit;
        end
    end

endmodule
