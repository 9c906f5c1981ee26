// ===========================================================================
// reorder_buf.v - per-carrier page chains of the reorder buffer
// ===========================================================================

module reorder_buf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // deframers, carrier k in slice k
    input  wire [3:0]   df_resv,
    input  wire [3:0]   df_pay,
    input  wire [3:0]   df_fill,
    output wire [3:0]   df_space,
    input  wire [3:0]   df_pay_pend,
    input  wire [255:0] df_pay_data,
    output wire [3:0]   df_pay_ack,
    input  wire [3:0]   df_fill_pend,
    input  wire [155:0] df_fill_data,
    output wire [3:0]   df_fill_ack,

    // resequencer
    input  wire         rel_start,
    input  wire [1:0]   rel_car,
    input  wire [4:0]   rel_words,
    input  wire         rel_credit,
    output reg          rel_busy,
    output reg  [1:0]   rel_sel,
    output wire         rel_issue,
    input  wire [3:0]   drop,
    input  wire [19:0]  drop_words,
    output wire [3:0]   head_load,
    output wire         rel_load,
    output wire [3:0]   queued,
    output reg          free_low,

    // reorder buffer SRAM
    output reg          rob_wr_en,
    output reg  [8:0]   rob_wr_addr,
    output reg  [63:0]  rob_wr_data,
    output reg          rob_rd_en,
    output reg  [8:0]   rob_rd_addr
);

    integer k;

    // =======================================================================
    // Page pool
    // =======================================================================

    reg [127:0] free_map;
    reg [7:0]   free_count;
    wire [895:0] next_page;

    // lowest free page, binary tree over the map
    function [6:0] first_free;
        input [127:0] map;
        integer level;
        integer node;
        reg [127:0] any;
        reg [895:0] index;
        begin
            any = map;
            for (node = 0; node < 128; node = node + 1) begin
                index[7*node +: 7] = node[6:0];
            end
            for (level = 1; level <= 7; level = level + 1) begin
                for (node = 0; node < (128 >> level); node = node + 1) begin
                    index[7*node +: 7] = any[2*node] ? index[14*node +: 7] : index[14*node+7 +: 7];
                    any[node]          = any[2*node] | any[2*node+1];
                end
            end
            first_free = index[6:0];
        end
    endfunction

    wire [6:0] pool_page;

    assign pool_page = first_free(free_map);

    // =======================================================================
    // Write side
    // =======================================================================

    // A chain takes its next page from the pool when a word arrives for a
    // full tail page. The deframers allocate in different cycles of the
    // clk_car period, so at most one page is taken in a cycle.
    reg [27:0] tail_page;
    reg [7:0]  tail_off;
    reg [3:0]  tail_full;
    reg [35:0] hdr_addr;
    reg [35:0] pay_addr;
    reg [35:0] fill_addr;

    wire [3:0]  alloc;
    reg  [35:0] slot_addr;
    wire        pool_ready;

    assign alloc      = df_resv | df_pay;
    assign pool_ready = (free_count != 8'd0);
    assign df_space   = ~tail_full | {4{pool_ready}};

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (tail_full[k]) begin
                slot_addr[9*k +: 9] = {pool_page, 2'd0};
            end else begin
                slot_addr[9*k +: 9] = {tail_page[7*k +: 7], tail_off[2*k +: 2]};
            end
        end
    end

    // chain growth
    reg       take;
    reg [6:0] take_from;

    always @(*) begin
        take      = 1'b0;
        take_from = 7'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (alloc[k] & tail_full[k]) begin
                take      = 1'b1;
                take_from = take_from | tail_page[7*k +: 7];
            end
        end
    end

    // next-page table, one clock gate a row
    genvar page;
    generate
        for (page = 0; page < 128; page = page + 1) begin : g_link
            wire      row_clk;
            reg [6:0] row_next;

            lag_clk_gate u_row_gate (
                .clk         (clk),
                .enable      (take & (take_from == page)),
                .test_enable (scan_en),
                .gclk        (row_clk)
            );

            always @(posedge row_clk) begin
                row_next <= pool_page;
            end

            assign next_page[7*page +: 7] = row_next;
        end
    endgenerate

    // chain tails
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                tail_page[7*k +: 7] <= k[6:0];
            end
            tail_off  <= 8'd0;
            tail_full <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (alloc[k]) begin
                    if (tail_full[k]) begin
                        tail_page[7*k +: 7] <= pool_page;
                        tail_off[2*k +: 2]  <= 2'd1;
                        tail_full[k]        <= 1'b0;
                    end else if (tail_off[2*k +: 2] == 2'd3) begin
                        tail_full[k] <= 1'b1;
                    end else begin
                        tail_off[2*k +: 2] <= tail_off[2*k +: 2] + 2'd1;
                    end
                end
            end
        end
    end

    // Slot addresses of the words in flight, one clock gate each. These
    // vectors and the read pointers stay whole so that their register names
    // match the ungated RTL, which the gating proof needs. Lint reports
    // their slices on different gated clocks as multiple drivers.
    genvar car;
    generate
        for (car = 0; car < 4; car = car + 1) begin : g_slot
            wire hdr_addr_clk;
            wire pay_addr_clk;
            wire fill_addr_clk;

            lag_clk_gate u_hdr_addr_gate (
                .clk         (clk),
                .enable      (df_resv[car]),
                .test_enable (scan_en),
                .gclk        (hdr_addr_clk)
            );

            lag_clk_gate u_pay_addr_gate (
                .clk         (clk),
                .enable      (df_pay[car]),
                .test_enable (scan_en),
                .gclk        (pay_addr_clk)
            );

            lag_clk_gate u_fill_addr_gate (
                .clk         (clk),
                .enable      (df_fill[car]),
                .test_enable (scan_en),
                .gclk        (fill_addr_clk)
            );

            always @(posedge hdr_addr_clk) begin
                hdr_addr[9*car +: 9] <= slot_addr[9*car +: 9];
            end

            always @(posedge pay_addr_clk) begin
                pay_addr[9*car +: 9] <= slot_addr[9*car +: 9];
            end

            always @(posedge fill_addr_clk) begin
                fill_addr[9*car +: 9] <= hdr_addr[9*car +: 9];
            end
        end
    endgenerate

    // =======================================================================
    // Write arbitration
    // =======================================================================

    wire [3:0] wr_req;
    reg  [1:0] wr_last;
    reg        grant;
    reg  [1:0] grant_car;
    reg  [1:0] turn;
    wire       grant_pay;
    wire [3:0] grant_hot;

    assign wr_req = df_pay_pend | df_fill_pend;

    // round robin from the carrier after the last one served
    always @(*) begin
        grant     = 1'b0;
        grant_car = 2'd0;
        for (k = 4; k >= 1; k = k - 1) begin
            turn = wr_last + k[1:0];
            if (wr_req[turn]) begin
                grant     = 1'b1;
                grant_car = turn;
            end
        end
    end

    // a payload word goes before its segment's header word
    assign grant_pay   = df_pay_pend[grant_car];
    assign grant_hot   = grant ? (4'd1 << grant_car) : 4'd0;
    assign df_pay_ack  = grant_pay ? grant_hot : 4'd0;
    assign df_fill_ack = grant_pay ? 4'd0 : grant_hot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_last   <= 2'd3;
            rob_wr_en <= 1'b0;
        end else begin
            rob_wr_en <= grant;
            if (grant) begin
                wr_last <= grant_car;
            end
        end
    end

    always @(posedge clk) begin
        if (grant_pay) begin
            rob_wr_addr <= pay_addr[9*grant_car +: 9];
            rob_wr_data <= df_pay_data[64*grant_car +: 64];
        end else begin
            rob_wr_addr <= fill_addr[9*grant_car +: 9];
            rob_wr_data <= {25'd0, df_fill_data[39*grant_car +: 39]};
        end
    end

    // =======================================================================
    // Read side
    // =======================================================================

    // A page is left behind (wrap) once its last word is consumed. It is
    // freed when the chain is next followed out of it, because its link is
    // only written when the carrier's next word is allocated.
    reg [27:0] rd_page;
    reg [7:0]  rd_off;
    reg [3:0]  rd_wrap;
    reg [3:0]  head_busy;
    reg [35:0] seg_count;
    reg [19:0] skip_left;
    reg [4:0]  rel_left;

    // operation of the cycle: head fetch, release word or skip
    reg  [3:0] fetch_ok;
    reg  [3:0] skip_ok;
    reg        fetch_go;
    reg  [1:0] fetch_car;
    reg        skip_go;
    reg  [1:0] skip_car;
    wire       rel_go;
    wire       op_read;
    wire       op_valid;
    wire [1:0] op_car;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            fetch_ok[k] = ~head_busy[k] & (seg_count[9*k +: 9] != 9'd0) & (skip_left[5*k +: 5] == 5'd0)
                        & ~(rel_busy & (rel_sel == k[1:0]));
            skip_ok[k]  = (skip_left[5*k +: 5] != 5'd0);
        end
        fetch_go  = 1'b0;
        fetch_car = 2'd0;
        skip_go   = 1'b0;
        skip_car  = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (fetch_ok[k]) begin
                fetch_go  = 1'b1;
                fetch_car = k[1:0];
            end
            if (skip_ok[k]) begin
                skip_go  = 1'b1;
                skip_car = k[1:0];
            end
        end
    end

    assign rel_go   = ~fetch_go & rel_busy & rel_credit;
    assign op_read  = fetch_go | rel_go;
    assign op_valid = op_read | skip_go;
    assign op_car   = fetch_go ? fetch_car : (rel_go ? rel_sel : skip_car);

    // pointer step
    wire [6:0] op_page;
    wire [1:0] op_off;
    wire       op_wrap;
    wire [4:0] op_skip;
    wire [6:0] cur_page;
    wire [1:0] cur_off;
    wire [2:0] room;
    wire [2:0] step;
    wire [2:0] end_off;

    assign op_page  = rd_page[7*op_car +: 7];
    assign op_off   = rd_off[2*op_car +: 2];
    assign op_wrap  = rd_wrap[op_car];
    assign op_skip  = skip_left[5*op_car +: 5];
    assign cur_page = op_wrap ? next_page[7*op_page +: 7] : op_page;
    assign cur_off  = op_wrap ? 2'd0 : op_off;
    assign room     = 3'd4 - {1'b0, cur_off};
    assign step     = op_read ? 3'd1 : ((op_skip < {2'd0, room}) ? op_skip[2:0] : room);
    assign end_off  = {1'b0, cur_off} + step;

    wire       free_now;
    wire [6:0] free_page;

    assign free_now  = op_valid & op_wrap;
    assign free_page = op_page;

    // read pointers, one clock gate a carrier
    generate
        for (car = 0; car < 4; car = car + 1) begin : g_pointer
            localparam [6:0] FIRST_PAGE = car;

            wire read_pointer_clk;

            lag_clk_gate u_read_pointer_gate (
                .clk         (clk),
                .enable      (op_valid & (op_car == car)),
                .test_enable (scan_en),
                .gclk        (read_pointer_clk)
            );

            always @(posedge read_pointer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    rd_page[7*car +: 7] <= FIRST_PAGE;
                    rd_off[2*car +: 2]  <= 2'd0;
                    rd_wrap[car]        <= 1'b0;
                end else begin
                    rd_page[7*car +: 7] <= cur_page;
                    rd_off[2*car +: 2]  <= end_off[1:0];
                    rd_wrap[car]        <= end_off[2];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_busy <= 4'd0;
            seg_count <= 36'd0;
            skip_left <= 20'd0;
            rel_busy  <= 1'b0;
            rel_sel   <= 2'd0;
            rel_left  <= 5'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                // skips
                if (skip_go & ~op_read & (op_car == k[1:0])) begin
                    skip_left[5*k +: 5] <= op_skip - {2'd0, step};
                end

                // heads
                if (fetch_go & (fetch_car == k[1:0])) begin
                    head_busy[k] <= 1'b1;
                end
                if (drop[k]) begin
                    head_busy[k]        <= 1'b0;
                    skip_left[5*k +: 5] <= drop_words[5*k +: 5];
                end
                if (rel_start & (rel_car == k[1:0])) begin
                    head_busy[k] <= 1'b0;
                end

                // complete segments not yet fetched
                seg_count[9*k +: 9] <= seg_count[9*k +: 9]
                                     + {8'd0, grant & ~grant_pay & (grant_car == k[1:0])}
                                     - {8'd0, fetch_go & (fetch_car == k[1:0])};
            end

            // release
            if (rel_start) begin
                rel_busy <= 1'b1;
                rel_sel  <= rel_car;
                rel_left <= rel_words;
            end else if (rel_go) begin
                rel_left <= rel_left - 5'd1;
                if (rel_left == 5'd1) begin
                    rel_busy <= 1'b0;
                end
            end
        end
    end

    assign rel_issue = rel_go;

    // a head is held or on its way
    generate
        for (car = 0; car < 4; car = car + 1) begin : g_queued
            assign queued[car] = head_busy[car] | (seg_count[9*car +: 9] != 9'd0);
        end
    endgenerate

    // =======================================================================
    // Page map
    // =======================================================================

    wire [7:0] free_count_next;

    assign free_count_next = free_count + {7'd0, free_now} - {7'd0, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map   <= {{124{1'b1}}, 4'd0};
            free_count <= 8'd124;
            free_low   <= 1'b0;
        end else begin
            free_map   <= (free_map & ~(take ? (128'd1 << pool_page) : 128'd0))
                        | (free_now ? (128'd1 << free_page) : 128'd0);
            free_count <= free_count_next;
            free_low   <= (free_count_next < 8'd6);
        end
    end

    // =======================================================================
    // SRAM read port
    // =======================================================================

    reg       tag1_valid;
    reg       tag1_head;
    reg [1:0] tag1_car;
    reg       tag2_valid;
    reg       tag2_head;
    reg [1:0] tag2_car;
    reg       tag3_valid;
    reg       tag3_head;
    reg [1:0] tag3_car;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rob_rd_en  <= 1'b0;
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
        end else begin
            rob_rd_en  <= op_read;
            tag1_valid <= op_read;
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
        end
    end

    always @(posedge clk) begin
        rob_rd_addr <= {cur_page, cur_off};
        tag1_head   <= fetch_go;
        tag1_car    <= op_car;
        tag2_head   <= tag1_head;
        tag2_car    <= tag1_car;
        tag3_head   <= tag2_head;
        tag3_car    <= tag2_car;
    end

    // rob_rd_data holds a head header or a released word in this cycle
    assign head_load = (tag3_valid & tag3_head) ? (4'd1 << tag3_car) : 4'd0;
    assign rel_load  = tag3_valid & ~tag3_head;

endmodule
