// ===========================================================================
// lag_top.v - radio-link aggregation engine, top level
// ===========================================================================

module lag_top #(
    parameter HDR_WINDOW_BYTES = 32
) (
    // clock and resets
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,
    input  wire        rst_car_n,

    // Ethernet in
    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    // Ethernet out
    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    // registers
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
    output wire        clk_cfg_out,

    // carrier 0
    output wire [31:0] car0_tx_data,
    output wire        car0_tx_valid,
    output wire        car0_tx_sof,
    input  wire [31:0] car0_rx_data,
    input  wire        car0_rx_valid,
    input  wire        car0_rx_sof,
    input  wire [7:0]  car0_cap,

    // carrier 1
    output wire [31:0] car1_tx_data,
    output wire        car1_tx_valid,
    output wire        car1_tx_sof,
    input  wire [31:0] car1_rx_data,
    input  wire        car1_rx_valid,
    input  wire        car1_rx_sof,
    input  wire [7:0]  car1_cap,

    // carrier 2
    output wire [31:0] car2_tx_data,
    output wire        car2_tx_valid,
    output wire        car2_tx_sof,
    input  wire [31:0] car2_rx_data,
    input  wire        car2_rx_valid,
    input  wire        car2_rx_sof,
    input  wire [7:0]  car2_cap,

    // carrier 3
    output wire [31:0] car3_tx_data,
    output wire        car3_tx_valid,
    output wire        car3_tx_sof,
    input  wire [31:0] car3_rx_data,
    input  wire        car3_rx_valid,
    input  wire        car3_rx_sof,
    input  wire [7:0]  car3_cap,

    output wire [3:0]  clk_car_out,

    // test
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    wire       clk_core_g;
    wire       clk_cfg_g;
    wire       clk_car_g;
    wire       rst_por_sn;
    wire       rst_core_sn;
    wire       rst_cfg_sn;
    wire       rst_car_sn;
    wire       cfg_phase;
    wire [1:0] car_phase;

    lag_clkgen u_clkgen (
        .clk_core    (clk_core),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .rst_core_n  (rst_core_n),
        .rst_cfg_n   (rst_cfg_n),
        .rst_car_n   (rst_car_n),
        .clk_core_g  (clk_core_g),
        .clk_cfg_g   (clk_cfg_g),
        .clk_car_g   (clk_car_g),
        .rst_por_sn  (rst_por_sn),
        .rst_core_sn (rst_core_sn),
        .rst_cfg_sn  (rst_cfg_sn),
        .rst_car_sn  (rst_car_sn),
        .cfg_phase   (cfg_phase),
        .car_phase   (car_phase)
    );

    // forwarded clocks
    lag_clk_buf u_cfg_out_buf (
        .clk_in  (clk_cfg_g),
        .clk_out (clk_cfg_out)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_car_out
            lag_clk_buf u_car_out_buf (
                .clk_in  (clk_car_g),
                .clk_out (clk_car_out[k])
            );
        end
    endgenerate

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // =======================================================================
    // Carrier buses
    // =======================================================================

    wire [127:0] car_tx_data;
    wire [3:0]   car_tx_valid;
    wire [3:0]   car_tx_sof;
    wire [127:0] car_rx_data;
    wire [3:0]   car_rx_valid;
    wire [3:0]   car_rx_sof;
    wire [31:0]  car_cap;

    assign car0_tx_data  = car_tx_data[31:0];
    assign car1_tx_data  = car_tx_data[63:32];
    assign car2_tx_data  = car_tx_data[95:64];
    assign car3_tx_data  = car_tx_data[127:96];
    assign car0_tx_valid = car_tx_valid[0];
    assign car1_tx_valid = car_tx_valid[1];
    assign car2_tx_valid = car_tx_valid[2];
    assign car3_tx_valid = car_tx_valid[3];
    assign car0_tx_sof   = car_tx_sof[0];
    assign car1_tx_sof   = car_tx_sof[1];
    assign car2_tx_sof   = car_tx_sof[2];
    assign car3_tx_sof   = car_tx_sof[3];

    assign car_rx_data  = {car3_rx_data, car2_rx_data, car1_rx_data, car0_rx_data};
    assign car_rx_valid = {car3_rx_valid, car2_rx_valid, car1_rx_valid, car0_rx_valid};
    assign car_rx_sof   = {car3_rx_sof, car2_rx_sof, car1_rx_sof, car0_rx_sof};
    assign car_cap      = {car3_cap, car2_cap, car1_cap, car0_cap};

    // =======================================================================
    // Settings, status and counter events
    // =======================================================================

    wire [7:0]  set_min_code;
    wire [15:0] set_timeout;
    wire [23:0] set_refresh;
    wire [31:0] set_weight;
    wire [35:0] set_override;

    wire [31:0] car_code;
    wire        tx_sweeping;
    wire [3:0]  rx_active;
    wire        rx_acquiring;
    wire        rx_restart_hold;

    wire        ev_tx_frame;
    wire        ev_tx_install;
    wire        ev_tx_compressed;
    wire        ev_tx_dropped;
    wire        ev_tx_segment;
    wire        ev_rx_frame;
    wire        ev_rx_skipped;
    wire [2:0]  ev_rx_dropped;
    wire [2:0]  ev_rx_bad;
    wire        ev_rx_ctx_miss;
    wire        ev_rx_restart;

    lag_regs u_regs (
        .clk_cfg          (clk_cfg_g),
        .rst_cfg_n        (rst_cfg_sn),
        .clk_core         (clk_core_g),
        .rst_core_n       (rst_core_sn),
        .cfg_phase        (cfg_phase),
        .scan_en          (scan_en),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .set_min_code     (set_min_code),
        .set_timeout      (set_timeout),
        .set_refresh      (set_refresh),
        .set_weight       (set_weight),
        .set_override     (set_override),
        .car_code         (car_code),
        .tx_sweeping      (tx_sweeping),
        .rx_active        (rx_active),
        .rx_acquiring     (rx_acquiring),
        .rx_restart_hold  (rx_restart_hold),
        .ev_tx_frame      (ev_tx_frame),
        .ev_tx_install    (ev_tx_install),
        .ev_tx_compressed (ev_tx_compressed),
        .ev_tx_dropped    (ev_tx_dropped),
        .ev_tx_segment    (ev_tx_segment),
        .ev_rx_frame      (ev_rx_frame),
        .ev_rx_skipped    (ev_rx_skipped),
        .ev_rx_dropped    (ev_rx_dropped),
        .ev_rx_bad        (ev_rx_bad),
        .ev_rx_ctx_miss   (ev_rx_ctx_miss),
        .ev_rx_restart    (ev_rx_restart)
    );

    // =======================================================================
    // Memories
    // =======================================================================

    // TX context table
    wire         txctx_en;
    wire         txctx_we;
    wire [8:0]   txctx_addr;
    wire [127:0] txctx_wdata;
    wire [127:0] txctx_bmask;
    wire [127:0] txctx_rdata;

    lag_sram_sp512x64 u_txctx0 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .en        (txctx_en),
        .we        (txctx_we),
        .addr      (txctx_addr),
        .din       (txctx_wdata[63:0]),
        .bmask     (txctx_bmask[63:0]),
        .dout      (txctx_rdata[63:0])
    );

    lag_sram_sp512x64 u_txctx1 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .en        (txctx_en),
        .we        (txctx_we),
        .addr      (txctx_addr),
        .din       (txctx_wdata[127:64]),
        .bmask     (txctx_bmask[127:64]),
        .dout      (txctx_rdata[127:64])
    );

    // RX context table
    wire         rxctx_en;
    wire         rxctx_we;
    wire [8:0]   rxctx_addr;
    wire [127:0] rxctx_wdata;
    wire [127:0] rxctx_rdata;

    lag_sram_sp512x64 u_rxctx0 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .en        (rxctx_en),
        .we        (rxctx_we),
        .addr      (rxctx_addr),
        .din       (rxctx_wdata[63:0]),
        .bmask     ({64{1'b1}}),
        .dout      (rxctx_rdata[63:0])
    );

    lag_sram_sp512x64 u_rxctx1 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .en        (rxctx_en),
        .we        (rxctx_we),
        .addr      (rxctx_addr),
        .din       (rxctx_wdata[127:64]),
        .bmask     ({64{1'b1}}),
        .dout      (rxctx_rdata[127:64])
    );

    // frame store
    wire        txbuf_wr_en;
    wire [8:0]  txbuf_wr_addr;
    wire [63:0] txbuf_wr_data;
    wire        txbuf_rd_en;
    wire [8:0]  txbuf_rd_addr;
    wire [63:0] txbuf_rd_data;

    lag_sram_tp512x32 u_txbuf0 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .wr_en     (txbuf_wr_en),
        .wr_addr   (txbuf_wr_addr),
        .wr_data   (txbuf_wr_data[31:0]),
        .rd_en     (txbuf_rd_en),
        .rd_addr   (txbuf_rd_addr),
        .rd_data   (txbuf_rd_data[31:0])
    );

    lag_sram_tp512x32 u_txbuf1 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .wr_en     (txbuf_wr_en),
        .wr_addr   (txbuf_wr_addr),
        .wr_data   (txbuf_wr_data[63:32]),
        .rd_en     (txbuf_rd_en),
        .rd_addr   (txbuf_rd_addr),
        .rd_data   (txbuf_rd_data[63:32])
    );

    // reorder buffer
    wire        rob_wr_en;
    wire [8:0]  rob_wr_addr;
    wire [63:0] rob_wr_data;
    wire        rob_rd_en;
    wire [8:0]  rob_rd_addr;
    wire [63:0] rob_rd_data;

    lag_sram_tp512x32 u_rob0 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .wr_en     (rob_wr_en),
        .wr_addr   (rob_wr_addr),
        .wr_data   (rob_wr_data[31:0]),
        .rd_en     (rob_rd_en),
        .rd_addr   (rob_rd_addr),
        .rd_data   (rob_rd_data[31:0])
    );

    lag_sram_tp512x32 u_rob1 (
        .clk       (clk_core_g),
        .test_mode (test_mode),
        .wr_en     (rob_wr_en),
        .wr_addr   (rob_wr_addr),
        .wr_data   (rob_wr_data[63:32]),
        .rd_en     (rob_rd_en),
        .rd_addr   (rob_rd_addr),
        .rd_data   (rob_rd_data[63:32])
    );

    // =======================================================================
    // Transmit path
    // =======================================================================

    // TX-PATH-BEGIN
    // TX-PATH-END

    // =======================================================================
    // Receive path
    // =======================================================================

    // released segments, resequencer to decompressor
    wire        rs_valid;
    wire        rs_ready;
    wire [63:0] rs_data;
    wire [3:0]  rs_bytes;
    wire        rs_sos;
    wire        rs_eos;
    wire        rs_first;
    wire        rs_last;
    wire [1:0]  rs_kind;
    wire [1:0]  rs_mark;

    // RX-PATH-BEGIN
    // RX-PATH-END

    hdr_restore u_restore (
        .clk            (clk_core_g),
        .rst_n          (rst_core_sn),
        .rst_por_n      (rst_por_sn),
        .rs_valid       (rs_valid),
        .rs_ready       (rs_ready),
        .rs_data        (rs_data),
        .rs_bytes       (rs_bytes),
        .rs_sos         (rs_sos),
        .rs_eos         (rs_eos),
        .rs_first       (rs_first),
        .rs_last        (rs_last),
        .rs_kind        (rs_kind),
        .rs_mark        (rs_mark),
        .rxctx_en       (rxctx_en),
        .rxctx_we       (rxctx_we),
        .rxctx_addr     (rxctx_addr),
        .rxctx_wdata    (rxctx_wdata),
        .rxctx_rdata    (rxctx_rdata),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .ev_rx_frame    (ev_rx_frame),
        .ev_rx_ctx_miss (ev_rx_ctx_miss)
    );

endmodule
