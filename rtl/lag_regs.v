// ===========================================================================
// lag_regs.v - AXI4-Lite registers, settings and event counters
// ===========================================================================

module lag_regs (
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        cfg_phase,
    input  wire        scan_en,

    // register port
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    // settings
    output wire [7:0]  set_min_code,
    output wire [15:0] set_timeout,
    output wire [23:0] set_refresh,
    output wire [31:0] set_weight,
    output wire [35:0] set_override,

    // status, core domain
    input  wire [31:0] car_code,
    input  wire        tx_sweeping,
    input  wire [3:0]  rx_active,
    input  wire        rx_acquiring,
    input  wire        rx_restart_hold,

    // counter events, core domain
    input  wire        ev_tx_frame,
    input  wire        ev_tx_install,
    input  wire        ev_tx_compressed,
    input  wire        ev_tx_dropped,
    input  wire        ev_tx_segment,
    input  wire        ev_rx_frame,
    input  wire        ev_rx_skipped,
    input  wire [2:0]  ev_rx_dropped,
    input  wire [2:0]  ev_rx_bad,
    input  wire        ev_rx_ctx_miss,
    input  wire        ev_rx_restart
);

    localparam [31:0] BLOCK_ID = 32'h4C41_4701;
    localparam        COUNTERS = 11;

    // =======================================================================
    // Register port
    // =======================================================================

    reg         write_accept;
    reg         read_accept;
    reg         bvalid;
    reg         berror;
    reg         rvalid;
    reg         rerror;
    reg  [31:0] rdata;
    reg  [9:0]  word_addr;
    reg  [23:0] wdata;
    reg  [2:0]  wstrb;
    reg         mapped;
    reg  [31:0] read_value;
    wire        busy;
    wire        write_request;
    wire        read_request;

    assign busy          = write_accept | read_accept | bvalid | rvalid;
    assign write_request = ~busy & s_axil_awvalid & s_axil_wvalid;
    assign read_request  = ~busy & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);

    // A request is sampled while idle and accepted in the next cycle, so
    // that the ready outputs come straight from registers. A write presented
    // together with a read goes first.
    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            write_accept <= 1'b0;
            read_accept  <= 1'b0;
        end else begin
            write_accept <= write_request;
            read_accept  <= read_request;
        end
    end

    wire word_addr_clk;
    wire wdata_clk;

    lag_clk_gate u_word_addr_gate (
        .clk         (clk_cfg),
        .enable      (write_request | read_request),
        .test_enable (scan_en),
        .gclk        (word_addr_clk)
    );

    lag_clk_gate u_wdata_gate (
        .clk         (clk_cfg),
        .enable      (write_request),
        .test_enable (scan_en),
        .gclk        (wdata_clk)
    );

    always @(posedge word_addr_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            word_addr <= 10'd0;
        end else if (write_request) begin
            word_addr <= s_axil_awaddr[11:2];
        end else begin
            word_addr <= s_axil_araddr[11:2];
        end
    end

    always @(posedge wdata_clk) begin
        wdata <= s_axil_wdata[23:0];
        wstrb <= s_axil_wstrb[2:0];
    end

    // responses
    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            bvalid <= 1'b0;
            berror <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            if (write_accept) begin
                bvalid <= 1'b1;
                berror <= ~mapped;
            end else if (s_axil_bready) begin
                bvalid <= 1'b0;
            end
            if (read_accept) begin
                rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    wire rdata_clk;

    lag_clk_gate u_rdata_gate (
        .clk         (clk_cfg),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always @(posedge rdata_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            rerror <= 1'b0;
            rdata  <= 32'd0;
        end else begin
            rerror <= ~mapped;
            rdata  <= read_value;
        end
    end

    assign s_axil_awready = write_accept;
    assign s_axil_wready  = write_accept;
    assign s_axil_bvalid  = bvalid;
    assign s_axil_bresp   = {berror, 1'b0};
    assign s_axil_arready = read_accept;
    assign s_axil_rvalid  = rvalid;
    assign s_axil_rresp   = {rerror, 1'b0};
    assign s_axil_rdata   = rdata;

    // =======================================================================
    // Settings
    // =======================================================================

    reg  [7:0]  min_code;
    reg  [15:0] timeout;
    reg  [23:0] refresh;
    wire        min_code_write;
    wire        timeout_write;
    wire        refresh_write;
    wire        min_code_clk;
    wire        timeout_clk;
    wire        refresh_clk;

    assign min_code_write = write_accept & (word_addr == 10'h003) & wstrb[0];
    assign timeout_write  = write_accept & (word_addr == 10'h004) & (|wstrb[1:0]);
    assign refresh_write  = write_accept & (word_addr == 10'h005) & (|wstrb[2:0]);

    lag_clk_gate u_min_code_gate (
        .clk         (clk_cfg),
        .enable      (min_code_write),
        .test_enable (scan_en),
        .gclk        (min_code_clk)
    );

    lag_clk_gate u_timeout_gate (
        .clk         (clk_cfg),
        .enable      (timeout_write),
        .test_enable (scan_en),
        .gclk        (timeout_clk)
    );

    lag_clk_gate u_refresh_gate (
        .clk         (clk_cfg),
        .enable      (refresh_write),
        .test_enable (scan_en),
        .gclk        (refresh_clk)
    );

    // a written 0 is stored as 1
    always @(posedge min_code_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            min_code <= 8'h10;
        end else begin
            min_code <= (wdata[7:0] == 8'd0) ? 8'd1 : wdata[7:0];
        end
    end

    always @(posedge timeout_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            timeout <= 16'h0474;
        end else begin
            timeout[15:8] <= wstrb[1] ? wdata[15:8] : timeout[15:8];
            timeout[7:0]  <= wstrb[0] ? wdata[7:0]  : timeout[7:0];
        end
    end

    always @(posedge refresh_clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            refresh <= 24'h002EE0;
        end else begin
            refresh[23:16] <= wstrb[2] ? wdata[23:16] : refresh[23:16];
            refresh[15:8]  <= wstrb[1] ? wdata[15:8]  : refresh[15:8];
            refresh[7:0]   <= wstrb[0] ? wdata[7:0]   : refresh[7:0];
        end
    end

    // TIMEOUT reads back as written; its use is raised to the floor of the
    // MIN_CODE setting, which is never below 64
    lag_timeout_floor u_timeout_floor (
        .min_code     (min_code),
        .timeout      (timeout),
        .timeout_used (set_timeout)
    );

    assign set_min_code = min_code;
    assign set_refresh  = refresh;

    // per carrier
    wire [31:0] weight;
    wire [35:0] override;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_carrier
            localparam [9:0] WEIGHT_WORD   = 10'h008 + k;
            localparam [9:0] OVERRIDE_WORD = 10'h00C + k;

            reg  [7:0] weight_reg;
            reg  [8:0] override_reg;
            wire       weight_write;
            wire       override_write;
            wire       weight_clk;
            wire       override_clk;

            assign weight_write   = write_accept & (word_addr == WEIGHT_WORD) & wstrb[0];
            assign override_write = write_accept & (word_addr == OVERRIDE_WORD) & (|wstrb[1:0]);

            lag_clk_gate u_weight_gate (
                .clk         (clk_cfg),
                .enable      (weight_write),
                .test_enable (scan_en),
                .gclk        (weight_clk)
            );

            lag_clk_gate u_override_gate (
                .clk         (clk_cfg),
                .enable      (override_write),
                .test_enable (scan_en),
                .gclk        (override_clk)
            );

            always @(posedge weight_clk or negedge rst_cfg_n) begin
                if (!rst_cfg_n) begin
                    weight_reg <= 8'hFF;
                end else begin
                    weight_reg <= wdata[7:0];
                end
            end

            always @(posedge override_clk or negedge rst_cfg_n) begin
                if (!rst_cfg_n) begin
                    override_reg <= 9'd0;
                end else begin
                    override_reg[8]   <= wstrb[1] ? wdata[8]   : override_reg[8];
                    override_reg[7:0] <= wstrb[0] ? wdata[7:0] : override_reg[7:0];
                end
            end

            assign weight[8*k+7:8*k]   = weight_reg;
            assign override[9*k+8:9*k] = override_reg;
        end
    endgenerate

    assign set_weight   = weight;
    assign set_override = override;

    // snapshot request, one clk_cfg cycle long
    reg snapshot_request;

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            snapshot_request <= 1'b0;
        end else begin
            snapshot_request <= write_accept & (word_addr == 10'h001) & wstrb[0] & wdata[0];
        end
    end

    // =======================================================================
    // Counters, core domain
    // =======================================================================

    reg  [3*COUNTERS-1:0]  events;
    wire [32*COUNTERS-1:0] snapshot;
    wire                   snapshot_take;
    wire                   snapshot_clk;

    // events registered first, in offset order
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            events <= {3*COUNTERS{1'b0}};
        end else begin
            events <= {{2'd0, ev_rx_restart},
                       {2'd0, ev_rx_ctx_miss},
                       ev_rx_bad,
                       ev_rx_dropped,
                       {2'd0, ev_rx_skipped},
                       {2'd0, ev_rx_frame},
                       {2'd0, ev_tx_segment},
                       {2'd0, ev_tx_dropped},
                       {2'd0, ev_tx_compressed},
                       {2'd0, ev_tx_install},
                       {2'd0, ev_tx_frame}};
        end
    end

    // The request is held for a whole clk_cfg cycle, which is two core
    // cycles; it is taken only in the first of them.
    assign snapshot_take = snapshot_request & ~cfg_phase;

    lag_clk_gate u_snapshot_gate (
        .clk         (clk_core),
        .enable      (snapshot_take),
        .test_enable (scan_en),
        .gclk        (snapshot_clk)
    );

    genvar n;
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : g_counter
            wire       count_clk;
            reg [31:0] count_reg;
            reg [31:0] snapshot_reg;

            // clocked only in a cycle that adds to the count
            lag_clk_gate u_count_gate (
                .clk         (clk_core),
                .enable      (|events[3*n+2:3*n]),
                .test_enable (scan_en),
                .gclk        (count_clk)
            );

            always @(posedge count_clk or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    count_reg <= 32'd0;
                end else begin
                    count_reg <= count_reg + {29'd0, events[3*n+2:3*n]};
                end
            end

            always @(posedge snapshot_clk or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    snapshot_reg <= 32'd0;
                end else begin
                    snapshot_reg <= count_reg;
                end
            end

            assign snapshot[32*n+31:32*n] = snapshot_reg;
        end
    endgenerate

    // =======================================================================
    // Read decode
    // =======================================================================

    always @(*) begin
        mapped     = 1'b1;
        read_value = 32'd0;
        case (word_addr)
            10'h000: read_value = BLOCK_ID;
            10'h001: read_value = 32'd0;
            10'h002: read_value = {25'd0, tx_sweeping, rx_restart_hold, rx_acquiring, rx_active};
            10'h003: read_value = {24'd0, min_code};
            10'h004: read_value = {16'd0, timeout};
            10'h005: read_value = {8'd0, refresh};
            10'h008: read_value = {24'd0, weight[7:0]};
            10'h009: read_value = {24'd0, weight[15:8]};
            10'h00A: read_value = {24'd0, weight[23:16]};
            10'h00B: read_value = {24'd0, weight[31:24]};
            10'h00C: read_value = {23'd0, override[8:0]};
            10'h00D: read_value = {23'd0, override[17:9]};
            10'h00E: read_value = {23'd0, override[26:18]};
            10'h00F: read_value = {23'd0, override[35:27]};
            10'h010: read_value = {24'd0, car_code[7:0]};
            10'h011: read_value = {24'd0, car_code[15:8]};
            10'h012: read_value = {24'd0, car_code[23:16]};
            10'h013: read_value = {24'd0, car_code[31:24]};
            10'h040: read_value = snapshot[31:0];
            10'h041: read_value = snapshot[63:32];
            10'h042: read_value = snapshot[95:64];
            10'h043: read_value = snapshot[127:96];
            10'h044: read_value = snapshot[159:128];
            10'h045: read_value = snapshot[191:160];
            10'h046: read_value = snapshot[223:192];
            10'h047: read_value = snapshot[255:224];
            10'h048: read_value = snapshot[287:256];
            10'h049: read_value = snapshot[319:288];
            10'h04A: read_value = snapshot[351:320];
            default: mapped = 1'b0;
        endcase
    end

endmodule
