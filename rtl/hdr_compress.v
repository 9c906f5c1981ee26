// ===========================================================================
// hdr_compress.v - header window, context lookup and ID insert
// ===========================================================================

module hdr_compress #(
    parameter HDR_WINDOW_BYTES = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rst_por_n,
    input  wire [23:0]  set_refresh,

    // frames in
    input  wire [63:0]  s_axis_tdata,
    input  wire [7:0]   s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // compressed frames out
    input  wire         st_ready,
    output wire         frame_start,
    output reg          out_valid,
    output reg  [63:0]  out_data,
    output reg  [3:0]   out_bytes,
    output reg          out_last,
    output reg          out_abort,
    output reg  [1:0]   out_kind,

    // context table
    output wire         txctx_en,
    output wire         txctx_we,
    output wire [8:0]   txctx_addr,
    output wire [127:0] txctx_wdata,
    output wire [127:0] txctx_bmask,
    input  wire [127:0] txctx_rdata,

    output wire         sweeping,
    output wire         sweep_ending,
    output reg          ev_tx_dropped
);

    // window in beats, at least the three header beats
    localparam WINDOW    = (HDR_WINDOW_BYTES + 7) / 8;
    localparam SLOT_BITS = (WINDOW > 4) ? 3 : 2;
    localparam DEPTH     = 8;

    localparam integer LAST_SLOT = WINDOW - 1;
    localparam [7:0]   WINDOW_BEATS = WINDOW[7:0];

    integer j;

    // =======================================================================
    // Input
    // =======================================================================

    reg          in_frame;
    reg          open;
    reg  [7:0]   beat_count;
    reg          dropping;
    reg          tag_in;
    reg          ready;

    wire         accept;
    wire         first;
    wire         orphan;
    wire         follow;
    wire         keep_beat;
    wire [7:0]   beat_index;
    wire         oversize;
    wire         to_window;
    wire         to_fifo;
    wire         beat_tag;
    wire         beat_last;
    reg  [63:0]  beat_data;
    reg  [2:0]   beat_bytes;

    assign accept     = s_axis_tvalid & s_axis_tready;
    assign first      = accept & ~in_frame;
    assign orphan     = accept & in_frame & ~open;
    assign follow     = accept & in_frame & open;
    assign keep_beat  = first | (follow & ~dropping);
    assign beat_index = first ? 8'd0 : beat_count;
    assign oversize   = follow & ~dropping & (beat_count == 8'd192);
    assign to_window  = keep_beat & (beat_index < WINDOW_BEATS);
    assign to_fifo    = keep_beat & ~(beat_index < WINDOW_BEATS);
    assign beat_tag   = first ? ~tag_in : tag_in;
    assign beat_last  = s_axis_tlast | oversize;

    assign frame_start = first;

    // bytes past tkeep are zero, byte count 0 stands for 8
    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            beat_data[8 * j +: 8] = s_axis_tkeep[j] ? s_axis_tdata[8 * j +: 8] : 8'd0;
        end
        beat_bytes = 3'd1;
        for (j = 1; j < 8; j = j + 1) begin
            if (s_axis_tkeep[j]) begin
                beat_bytes = j[2:0] + 3'd1;
            end
        end
    end

    // next frame state
    wire         in_frame_next;
    wire         open_next;
    wire         dropping_next;
    wire [7:0]   count_next;

    assign in_frame_next = accept ? ~s_axis_tlast : in_frame;
    assign open_next     = first ? ~s_axis_tlast : ((follow & s_axis_tlast) ? 1'b0 : open);
    assign dropping_next = (follow & s_axis_tlast) ? 1'b0 : (oversize | dropping);
    assign count_next    = first ? 8'd1 : beat_count + 8'd1;

    // kept across a core reset to find the tail of a cut frame
    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            in_frame <= 1'b0;
        end else begin
            in_frame <= in_frame_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open          <= 1'b0;
            dropping      <= 1'b0;
            tag_in        <= 1'b0;
            ev_tx_dropped <= 1'b0;
        end else begin
            open          <= open_next;
            dropping      <= dropping_next;
            ev_tx_dropped <= (orphan & s_axis_tlast) | oversize;
            if (first) begin
                tag_in <= ~tag_in;
            end
        end
    end

    // beat count, on kept beats
    wire beat_count_clk;

    lag_clk_gate u_beat_count_gate (
        .clk         (clk),
        .enable      (keep_beat),
        .test_enable (scan_en),
        .gclk        (beat_count_clk)
    );

    always @(posedge beat_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 8'd0;
        end else begin
            beat_count <= count_next;
        end
    end

    // =======================================================================
    // Header window and body FIFO
    // =======================================================================

    reg  [63:0]        win_data  [0:WINDOW-1];
    reg  [2:0]         win_bytes [0:WINDOW-1];
    reg  [WINDOW-1:0]  win_last;
    reg  [2:0]         win_tag;
    reg  [WINDOW-1:0]  win_full;
    reg  [WINDOW-1:0]  win_set;
    reg  [WINDOW-1:0]  win_free;
    wire [WINDOW-1:0]  full_next;

    always @(*) begin
        for (j = 0; j < WINDOW; j = j + 1) begin
            win_set[j] = to_window & (beat_index == j[7:0]);
        end
    end

    assign full_next = (win_full & ~win_free) | win_set;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_full <= {WINDOW{1'b0}};
        end else begin
            win_full <= full_next;
        end
    end

    // Window slots, one clock gate each. Each slot writes its own element of
    // the arrays, so the flops keep their array names in the netlist.
    genvar slot;
    generate
        for (slot = 0; slot < WINDOW; slot = slot + 1) begin : g_window
            wire window_clk;

            lag_clk_gate u_window_gate (
                .clk         (clk),
                .enable      (win_set[slot]),
                .test_enable (scan_en),
                .gclk        (window_clk)
            );

            always @(posedge window_clk) begin
                win_data[slot]  <= beat_data;
                win_bytes[slot] <= beat_bytes;
            end

            always @(posedge window_clk or negedge rst_n) begin
                if (!rst_n) begin
                    win_last[slot] <= 1'b0;
                end else begin
                    win_last[slot] <= s_axis_tlast;
                end
            end

            // frame tags on the three header slots
            if (slot < 3) begin : g_tag
                always @(posedge window_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        win_tag[slot] <= 1'b0;
                    end else begin
                        win_tag[slot] <= beat_tag;
                    end
                end
            end
        end
    endgenerate

    reg  [63:0]       fifo_data  [0:DEPTH-1];
    reg  [2:0]        fifo_bytes [0:DEPTH-1];
    reg  [DEPTH-1:0]  fifo_last;
    reg  [DEPTH-1:0]  fifo_abort;
    reg  [2:0]        fifo_wr;
    reg  [2:0]        fifo_rd;
    reg  [3:0]        fifo_count;
    wire              fifo_pop;
    wire [3:0]        fifo_count_next;

    assign fifo_count_next = fifo_count + {3'd0, to_fifo} - {3'd0, fifo_pop};

    // FIFO slots, one clock gate each
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_fifo
            wire fifo_clk;

            lag_clk_gate u_fifo_gate (
                .clk         (clk),
                .enable      (to_fifo & (fifo_wr == slot)),
                .test_enable (scan_en),
                .gclk        (fifo_clk)
            );

            always @(posedge fifo_clk) begin
                fifo_data[slot]  <= beat_data;
                fifo_bytes[slot] <= beat_bytes;
            end

            // an oversized frame ends with a marker in place of beat 192
            always @(posedge fifo_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fifo_last[slot]  <= 1'b0;
                    fifo_abort[slot] <= 1'b0;
                end else begin
                    fifo_last[slot]  <= beat_last;
                    fifo_abort[slot] <= oversize;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr    <= 3'd0;
            fifo_rd    <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (to_fifo) begin
                fifo_wr <= fifo_wr + 3'd1;
            end
            if (fifo_pop) begin
                fifo_rd <= fifo_rd + 3'd1;
            end
            fifo_count <= fifo_count_next;
        end
    end

    // =======================================================================
    // Back pressure
    // =======================================================================

    // The room for the next beat is worked out from state alone for the
    // three cases below, so that the port inputs only select among them.
    reg  [9:0]   sweep_count;
    reg          hold_slot;
    reg          cont_slot;
    wire         sweep_next;
    wire [WINDOW-1:0] held;
    wire [7:0]   index_now;
    wire [7:0]   index_after;
    wire         skip_now;
    wire         skip_after;
    wire         push_now;
    wire [3:0]   fifo_kept;
    wire         hold_ok;
    wire         cont_ok;
    wire         start_ok;
    wire         ready_next;

    assign sweeping     = ~sweep_count[9];
    assign sweep_next   = sweeping & (sweep_count != 10'd511);
    assign sweep_ending = (sweep_count == 10'd504);

    assign held        = win_full & ~win_free;
    assign index_now   = in_frame ? beat_count : 8'd0;
    assign index_after = index_now + 8'd1;
    assign skip_now    = in_frame & (~open | dropping);
    assign skip_after  = skip_now | (in_frame & (beat_count == 8'd192));
    assign push_now    = ~skip_now & ~(index_now < WINDOW_BEATS);
    assign fifo_kept   = fifo_count - {3'd0, fifo_pop};

    always @(*) begin
        hold_slot = (fifo_kept != DEPTH);
        cont_slot = (fifo_kept + {3'd0, push_now} != DEPTH);
        for (j = 0; j < WINDOW; j = j + 1) begin
            if (index_now == j[7:0]) begin
                hold_slot = ~held[j];
            end
            if (index_after == j[7:0]) begin
                cont_slot = ~held[j];
            end
        end
    end

    // no beat taken, a beat taken within its frame, a last beat taken
    assign hold_ok  = skip_now | hold_slot;
    assign cont_ok  = skip_after | cont_slot;
    assign start_ok = ~held[0] & ~((index_now == 8'd0) & ~skip_now);

    assign ready_next = ~sweep_next & (accept ? (s_axis_tlast ? start_ok : cont_ok) : hold_ok);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    assign s_axis_tready = ready & st_ready;

    // =======================================================================
    // Header fields and hash
    // =======================================================================

    wire [63:0]  word0;
    wire [63:0]  word1;
    wire [15:0]  word2;
    wire [47:0]  dest_addr;
    wire [47:0]  src_addr;
    wire [11:0]  vid;
    wire [15:0]  ether_type;
    wire         single_tag;
    wire         eligible;
    wire [123:0] entry_key;
    wire [8:0]   hash;

    assign word0 = win_data[0];
    assign word1 = win_data[1];
    assign word2 = win_data[2][15:0];

    assign dest_addr  = {word0[7:0], word0[15:8], word0[23:16], word0[31:24], word0[39:32], word0[47:40]};
    assign src_addr   = {word0[55:48], word0[63:56], word1[7:0], word1[15:8], word1[23:16], word1[31:24]};
    assign vid        = {word1[51:48], word1[63:56]};
    assign ether_type = {word2[7:0], word2[15:8]};

    assign single_tag = (word1[39:32] == 8'h81) & (word1[47:40] == 8'h00);
    assign eligible   = single_tag & (ether_type != 16'h8100) & (ether_type != 16'h88a8) & (ether_type != 16'h9100);
    assign entry_key  = {vid, ether_type, dest_addr, src_addr};

    function [8:0] crc9_beat0;
        input [63:0] message;
        integer n;
        reg [8:0] c;
        reg       feedback;
        begin
            c = 9'd0;
            for (n = 63; n >= 0; n = n - 1) begin
                feedback = c[8] ^ message[n];
                c = {c[7:0], 1'b0} ^ (feedback ? 9'h011 : 9'h000);
            end
            crc9_beat0 = c;
        end
    endfunction

    function [8:0] crc9_beat1;
        input [8:0]  start;
        input [47:0] message;
        integer n;
        reg [8:0] c;
        reg       feedback;
        begin
            c = start;
            for (n = 47; n >= 0; n = n - 1) begin
                feedback = c[8] ^ message[n];
                c = {c[7:0], 1'b0} ^ (feedback ? 9'h011 : 9'h000);
            end
            crc9_beat1 = c;
        end
    endfunction

    function [8:0] crc9_tail;
        input [8:0]  start;
        input [15:0] message;
        integer n;
        reg [8:0] c;
        reg       feedback;
        begin
            c = start;
            for (n = 15; n >= 0; n = n - 1) begin
                feedback = c[8] ^ message[n];
                c = {c[7:0], 1'b0} ^ (feedback ? 9'h011 : 9'h000);
            end
            crc9_tail = c;
        end
    endfunction

    // the hash runs a beat behind the window: slot 0 is in place a cycle
    // before slot 1, and slot 1 a cycle before beat 2
    reg  [8:0]   hash_beat0;
    reg  [8:0]   hash_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hash_beat0 <= 9'd0;
            hash_head  <= 9'd0;
        end else begin
            hash_beat0 <= crc9_beat0({dest_addr, src_addr[47:32]});
            hash_head  <= crc9_beat1(hash_beat0, {src_addr[31:0], 4'd0, vid});
        end
    end

    assign hash = crc9_tail(hash_head, ether_type);

    // =======================================================================
    // Decision and lookup
    // =======================================================================

    reg          decide_tag;
    reg          look1;
    reg          look2;
    reg          look3;
    reg  [8:0]   look_index;
    reg          rec_valid;
    reg  [1:0]   rec_kind;
    reg  [2:0]   rec_gen;
    reg  [3:0]   rec_priority;
    reg          last_install;
    reg          revoke_pend;

    wire [2:0]   own;
    wire         short_frame;
    wire         decide_free;
    wire         decide_plain;
    wire         decide_look;
    wire         hit;
    wire [2:0]   old_gen;
    wire         em_start;

    // slots of the frame awaiting its decision
    assign own[0] = win_full[0] & (win_tag[0] == decide_tag);
    assign own[1] = win_full[1] & (win_tag[1] == decide_tag);
    assign own[2] = win_full[2] & (win_tag[2] == decide_tag);

    assign short_frame  = (own[0] & win_last[0]) | (own[1] & win_last[1]) | (own[2] & win_last[2] & (win_bytes[2] == 3'd1));
    assign decide_free  = ~look1 & ~look2 & ~look3 & ~rec_valid & ~sweeping & ~revoke_pend;
    assign decide_plain = decide_free & (short_frame | (own[2] & ~eligible));
    assign decide_look  = decide_free & own[2] & ~short_frame & eligible;

    assign hit     = txctx_rdata[127] & (txctx_rdata[123:0] == entry_key);
    assign old_gen = txctx_rdata[126:124];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_tag   <= 1'b1;
            look1        <= 1'b0;
            look2        <= 1'b0;
            look3        <= 1'b0;
            rec_valid    <= 1'b0;
            rec_kind     <= 2'd0;
            rec_gen      <= 3'd0;
            rec_priority <= 4'd0;
            last_install <= 1'b0;
        end else begin
            look1 <= decide_look;
            look2 <= look1;
            look3 <= look2;
            if (decide_plain | decide_look) begin
                decide_tag <= ~decide_tag;
            end

            if (decide_plain) begin
                rec_valid    <= 1'b1;
                rec_kind     <= 2'd0;
                last_install <= 1'b0;
            end else if (look3) begin
                rec_valid    <= 1'b1;
                rec_kind     <= hit ? 2'd1 : 2'd2;
                rec_gen      <= hit ? old_gen : old_gen + 3'd1;
                rec_priority <= word1[55:52];
                last_install <= ~hit;
            end else if (em_start) begin
                rec_valid <= 1'b0;
            end
        end
    end

    wire look_index_clk;

    lag_clk_gate u_look_index_gate (
        .clk         (clk),
        .enable      (decide_look),
        .test_enable (scan_en),
        .gclk        (look_index_clk)
    );

    always @(posedge look_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            look_index <= 9'd0;
        end else begin
            look_index <= hash;
        end
    end

    // =======================================================================
    // Context table port
    // =======================================================================

    reg          table_en;
    reg          table_we;
    reg  [8:0]   table_addr;
    reg          table_full;
    reg          table_install;
    reg  [23:0]  refresh_count;
    reg          refresh_pend;
    reg  [8:0]   refresh_index;
    wire         install;
    wire         revoke_go;
    wire         refresh_go;
    wire         table_load;

    // a discarded install frame takes its entry back, so the far end never
    // sees a compressed frame of a context that it did not receive
    assign install    = look3 & ~hit;
    assign revoke_go  = revoke_pend & ~sweeping & ~look1 & ~look2 & ~look3;
    assign refresh_go = refresh_pend & ~sweeping & ~decide_look & ~look1 & ~look2 & ~look3 & ~revoke_pend;

    // sweep after reset, lookup read, install, refresh
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_en      <= 1'b0;
            table_we      <= 1'b0;
            table_full    <= 1'b0;
            table_install <= 1'b0;
        end else if (sweeping) begin
            table_en      <= 1'b1;
            table_we      <= 1'b1;
            table_full    <= 1'b1;
            table_install <= 1'b0;
        end else if (decide_look) begin
            table_en      <= 1'b1;
            table_we      <= 1'b0;
            table_install <= 1'b0;
        end else if (install) begin
            table_en      <= 1'b1;
            table_we      <= 1'b1;
            table_full    <= 1'b1;
            table_install <= 1'b1;
        end else if (revoke_go) begin
            table_en      <= 1'b1;
            table_we      <= 1'b1;
            table_full    <= 1'b0;
            table_install <= 1'b0;
        end else if (refresh_go) begin
            table_en      <= 1'b1;
            table_we      <= 1'b1;
            table_full    <= 1'b0;
            table_install <= 1'b0;
        end else begin
            table_en      <= 1'b0;
            table_we      <= 1'b0;
            table_install <= 1'b0;
        end
    end

    // The tag compare in install arrives late from the context table, so the
    // gate opens on look3 and a hit holds the address through D.
    assign table_load = sweeping | decide_look | look3 | revoke_go | refresh_go;

    wire table_addr_clk;

    lag_clk_gate u_table_addr_gate (
        .clk         (clk),
        .enable      (table_load),
        .test_enable (scan_en),
        .gclk        (table_addr_clk)
    );

    always @(posedge table_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_addr <= 9'd0;
        end else if (sweeping) begin
            table_addr <= sweep_count[8:0];
        end else if (decide_look) begin
            table_addr <= hash;
        end else if (install | revoke_go) begin
            table_addr <= look_index;
        end else if (refresh_go) begin
            table_addr <= refresh_index;
        end
    end

    // refresh clears VALID alone, so GEN survives
    assign txctx_en    = table_en;
    assign txctx_we    = table_we;
    assign txctx_addr  = table_addr;
    assign txctx_wdata = table_install ? {1'b1, rec_gen, entry_key} : 128'd0;
    assign txctx_bmask = {1'b1, {127{table_full}}};

    wire sweep_clk;

    lag_clk_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweeping),
        .test_enable (scan_en),
        .gclk        (sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_count <= 10'd0;
        end else begin
            sweep_count <= sweep_count + 10'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            revoke_pend <= 1'b0;
        end else if (oversize & last_install) begin
            revoke_pend <= 1'b1;
        end else if (revoke_go) begin
            revoke_pend <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_count <= 24'd0;
            refresh_pend  <= 1'b0;
        end else begin
            if (refresh_go) begin
                refresh_pend <= 1'b0;
            end
            if (set_refresh == 24'd0) begin
                refresh_count <= 24'd0;
            end else if (refresh_count >= set_refresh - 24'd1) begin
                refresh_count <= 24'd0;
                refresh_pend  <= 1'b1;
            end else begin
                refresh_count <= refresh_count + 24'd1;
            end
        end
    end

    wire refresh_index_clk;

    lag_clk_gate u_refresh_index_gate (
        .clk         (clk),
        .enable      (refresh_go),
        .test_enable (scan_en),
        .gclk        (refresh_index_clk)
    );

    always @(posedge refresh_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_index <= 9'd0;
        end else begin
            refresh_index <= refresh_index + 9'd1;
        end
    end

    // =======================================================================
    // Emitter
    // =======================================================================

    reg          em_busy;
    reg          em_body;
    reg          em_extra;
    reg  [1:0]   em_kind;
    reg  [SLOT_BITS-1:0] em_slot;
    reg  [15:0]  em_carry;
    reg  [2:0]   em_extra_bytes;

    wire [SLOT_BITS-1:0] src_slot;
    wire         src_fifo;
    wire [63:0]  src_data;
    wire [2:0]   src_bytes;
    wire         src_last;
    wire         src_abort;
    wire         src_avail;
    wire [1:0]   kind;
    wire         go_beat;
    wire         go_extra;
    wire         shifted;
    wire         long_tail;
    wire         ends;
    wire [15:0]  id_bytes;
    wire [15:0]  carry_in;
    wire [63:0]  beat_out;
    wire [3:0]   full_bytes;

    // the first word comes from slot 2 for a compressed frame
    assign src_slot  = em_busy ? em_slot : ((rec_kind == 2'd1) ? 2 : 0);
    assign src_fifo  = em_busy & em_body;
    assign src_data  = src_fifo ? fifo_data[fifo_rd]  : win_data[src_slot];
    assign src_bytes = src_fifo ? fifo_bytes[fifo_rd] : win_bytes[src_slot];
    assign src_last  = src_fifo ? fifo_last[fifo_rd]  : win_last[src_slot];
    assign src_abort = src_fifo & fifo_abort[fifo_rd];
    assign src_avail = src_fifo ? (fifo_count != 4'd0) : win_full[src_slot];
    assign kind      = em_busy ? em_kind : rec_kind;

    assign em_start = ~em_busy & rec_valid & src_avail;
    assign go_beat  = em_start | (em_busy & ~em_extra & src_avail);
    assign go_extra = em_busy & em_extra;
    assign fifo_pop = go_beat & src_fifo;

    // an install frame is shifted by the two ID bytes
    assign shifted   = (kind == 2'd2);
    assign long_tail = (src_bytes == 3'd0) | (src_bytes == 3'd7);
    assign ends      = src_abort | (src_last & ~(shifted & long_tail));

    // context ID, most significant byte first
    assign id_bytes   = {look_index[7:0], rec_priority, rec_gen, look_index[8]};
    assign carry_in   = em_busy ? em_carry : id_bytes;
    assign full_bytes = {(src_bytes == 3'd0), src_bytes};

    assign beat_out = shifted ? {src_data[47:0], carry_in} :
                      (em_start & (kind == 2'd1)) ? {src_data[63:16], id_bytes} : src_data;

    // a hit no longer needs the address words, so the next frame may enter
    always @(*) begin
        win_free = {WINDOW{1'b0}};
        for (j = 0; j < WINDOW; j = j + 1) begin
            if (go_beat & ~src_fifo & (src_slot == j[SLOT_BITS-1:0])) begin
                win_free[j] = 1'b1;
            end
            if (look3 & hit & (j < 2)) begin
                win_free[j] = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            em_body        <= 1'b0;
            em_extra       <= 1'b0;
            em_slot        <= {SLOT_BITS{1'b0}};
            em_extra_bytes <= 3'd0;
        end else if (go_extra) begin
            em_body  <= 1'b0;
            em_extra <= 1'b0;
        end else if (go_beat) begin
            if (ends) begin
                em_body <= 1'b0;
            end else begin
                if (src_last) begin
                    em_extra       <= 1'b1;
                    em_extra_bytes <= src_bytes - 3'd6;
                end
                if (!src_fifo) begin
                    if (src_slot == LAST_SLOT[SLOT_BITS-1:0]) begin
                        em_body <= 1'b1;
                    end else begin
                        em_slot <= src_slot + 1'b1;
                    end
                end
            end
        end
    end

    // output beat and busy
    wire emit_clk;

    lag_clk_gate u_emit_gate (
        .clk         (clk),
        .enable      (go_beat | go_extra),
        .test_enable (scan_en),
        .gclk        (emit_clk)
    );

    always @(posedge emit_clk or negedge rst_n) begin
        if (!rst_n) begin
            em_busy <= 1'b0;
        end else begin
            em_busy <= ~go_extra & ~ends;
        end
    end

    // go_beat already excludes go_extra
    wire carry_clk;

    lag_clk_gate u_carry_gate (
        .clk         (clk),
        .enable      (go_beat),
        .test_enable (scan_en),
        .gclk        (carry_clk)
    );

    always @(posedge carry_clk or negedge rst_n) begin
        if (!rst_n) begin
            em_kind  <= 2'd0;
            em_carry <= 16'd0;
        end else begin
            em_kind  <= kind;
            em_carry <= src_data[63:48];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            out_abort <= 1'b0;
            out_kind  <= 2'd0;
            out_bytes <= 4'd0;
        end else begin
            out_valid <= go_beat | go_extra;
            out_kind  <= kind;
            if (go_extra) begin
                out_last  <= 1'b1;
                out_abort <= 1'b0;
                out_bytes <= {1'b0, em_extra_bytes};
            end else begin
                out_last  <= ends;
                out_abort <= src_abort;
                if (shifted & src_last & ~long_tail) begin
                    out_bytes <= {1'b0, src_bytes} + 4'd2;
                end else if (shifted | ~src_last) begin
                    out_bytes <= 4'd8;
                end else begin
                    out_bytes <= full_bytes;
                end
            end
        end
    end

    always @(posedge emit_clk) begin
        if (go_extra) begin
            out_data <= {48'd0, em_carry};
        end else begin
            out_data <= beat_out;
        end
    end

endmodule
