// ===========================================================================
// tx_store.v - circular frame store and frame descriptors
// ===========================================================================

module tx_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // compressed frames
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [3:0]  in_bytes,
    input  wire        in_last,
    input  wire        in_abort,
    input  wire [1:0]  in_kind,
    input  wire        frame_start,
    output reg         st_ready,

    // frame descriptors
    output wire        desc_valid,
    output wire [8:0]  desc_start,
    output wire [10:0] desc_len,
    output wire [1:0]  desc_kind,
    input  wire        desc_pop,

    // reads and release
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    input  wire [8:0]  rel_addr,

    // store macros
    output wire        txbuf_wr_en,
    output wire [8:0]  txbuf_wr_addr,
    output wire [63:0] txbuf_wr_data,
    output reg         txbuf_rd_en,
    output reg  [8:0]  txbuf_rd_addr,

    output reg         ev_tx_frame,
    output reg         ev_tx_install,
    output reg         ev_tx_compressed
);

    localparam FREE_MIN = 10'd200;

    // =======================================================================
    // Writes
    // =======================================================================

    reg  [8:0]  write_ptr;
    reg  [8:0]  frame_ptr;
    reg  [10:0] byte_count;
    reg  [3:0]  desc_wr;
    wire        commit;
    wire        abort;
    wire [10:0] frame_len;

    assign commit    = in_valid & in_last & ~in_abort;
    assign abort     = in_valid & in_abort;
    assign frame_len = byte_count + {7'd0, in_bytes};

    assign txbuf_wr_en   = in_valid & ~in_abort;
    assign txbuf_wr_addr = write_ptr;
    assign txbuf_wr_data = in_data;

    // an oversized frame is rolled back to its first word
    wire write_clk;

    lag_clk_gate u_write_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr  <= 9'd0;
            byte_count <= 11'd0;
        end else if (abort) begin
            write_ptr  <= frame_ptr;
            byte_count <= 11'd0;
        end else begin
            write_ptr <= write_ptr + 9'd1;
            if (in_last) begin
                byte_count <= 11'd0;
            end else begin
                byte_count <= frame_len;
            end
        end
    end

    // frame start and descriptor slot
    wire commit_clk;

    lag_clk_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit),
        .test_enable (scan_en),
        .gclk        (commit_clk)
    );

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ptr <= 9'd0;
            desc_wr   <= 4'd0;
        end else begin
            frame_ptr <= write_ptr + 9'd1;
            desc_wr   <= desc_wr + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_tx_frame      <= 1'b0;
            ev_tx_install    <= 1'b0;
            ev_tx_compressed <= 1'b0;
        end else begin
            ev_tx_frame      <= commit;
            ev_tx_install    <= commit & (in_kind == 2'd2);
            ev_tx_compressed <= commit & (in_kind == 2'd1);
        end
    end

    // =======================================================================
    // Descriptor FIFO
    // =======================================================================

    reg  [21:0] desc_mem [0:15];
    reg  [3:0]  desc_rd;
    reg  [4:0]  desc_count;
    wire [21:0] desc_head;

    // Descriptor entries, one clock gate each. The array stays whole so that
    // its register names match the ungated RTL, which the gating proof
    // needs. Lint reports its writers on different gated clocks as multiple
    // drivers.
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_desc
            wire desc_mem_clk;

            lag_clk_gate u_desc_mem_gate (
                .clk         (clk),
                .enable      (commit & (desc_wr == slot)),
                .test_enable (scan_en),
                .gclk        (desc_mem_clk)
            );

            always @(posedge desc_mem_clk) begin
                desc_mem[slot] <= {in_kind, frame_len, frame_ptr};
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_rd    <= 4'd0;
            desc_count <= 5'd0;
        end else begin
            if (desc_pop) begin
                desc_rd <= desc_rd + 4'd1;
            end
            desc_count <= desc_count + {4'd0, commit} - {4'd0, desc_pop};
        end
    end

    assign desc_head  = desc_mem[desc_rd];
    assign desc_valid = (desc_count != 5'd0);
    assign desc_start = desc_head[8:0];
    assign desc_len   = desc_head[19:9];
    assign desc_kind  = desc_head[21:20];

    // =======================================================================
    // Space and back pressure
    // =======================================================================

    // frames from their first beat in until their descriptor is popped
    reg  [4:0]  reserved;
    wire [8:0]  used;
    wire [4:0]  reserved_next;

    assign reserved_next = reserved + {4'd0, frame_start} - {4'd0, abort} - {4'd0, desc_pop};
    assign used          = write_ptr - rel_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 5'd0;
            st_ready <= 1'b0;
        end else begin
            reserved <= reserved_next;
            st_ready <= ({1'b0, used} <= 10'd512 - FREE_MIN) & (reserved + {4'd0, frame_start} < 5'd16);
        end
    end

    // =======================================================================
    // Reads
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txbuf_rd_en   <= 1'b0;
            txbuf_rd_addr <= 9'd0;
        end else begin
            txbuf_rd_en   <= rd_en;
            txbuf_rd_addr <= rd_addr;
        end
    end

endmodule
