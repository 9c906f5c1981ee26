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

    // compressor to frame store
    wire         tx_frame_start;
    wire         tx_st_ready;
    wire         tx_out_valid;
    wire [63:0]  tx_out_data;
    wire [3:0]   tx_out_bytes;
    wire         tx_out_last;
    wire         tx_out_abort;
    wire [1:0]   tx_out_kind;

    // frame store to scheduler
    wire         tx_desc_valid;
    wire [8:0]   tx_desc_start;
    wire [10:0]  tx_desc_len;
    wire [1:0]   tx_desc_kind;
    wire         tx_desc_pop;
    wire         tx_st_rd_en;
    wire [8:0]   tx_st_rd_addr;
    wire [8:0]   tx_rel_addr;

    // scheduler and gearboxes
    wire [3:0]   tx_seg_req;
    wire [3:0]   tx_seg_give;
    wire [24:0]  tx_give_fields;
    wire [8:0]   tx_give_addr;
    wire [4:0]   tx_give_words;
    wire [3:0]   tx_rd_req;
    wire [3:0]   tx_rd_first;
    wire [35:0]  tx_rd_addr;
    wire [3:0]   tx_rd_grant;
    wire [3:0]   tx_rd_valid;
    wire [3:0]   tx_unread_valid;
    wire [35:0]  tx_unread_addr;
    wire [31:0]  tx_code_ahead;
    wire [3:0]   tx_car_ok;
    wire [31:0]  tx_idle_hdr;
    wire         tx_car_down;
    wire [31:0]  tx_gb_cap;
    wire [3:0]   tx_gb_alive;
    wire [3:0]   tx_gb_overdue;
    wire [3:0]   tx_gb_sent;
    wire         tx_sweep_ending;

    hdr_compress #(
        .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
    ) u_compress (
        .clk           (clk_core_g),
        .rst_n         (rst_core_sn),
        .scan_en       (scan_en),
        .rst_por_n     (rst_por_sn),
        .set_refresh   (set_refresh),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .st_ready      (tx_st_ready),
        .frame_start   (tx_frame_start),
        .out_valid     (tx_out_valid),
        .out_data      (tx_out_data),
        .out_bytes     (tx_out_bytes),
        .out_last      (tx_out_last),
        .out_abort     (tx_out_abort),
        .out_kind      (tx_out_kind),
        .txctx_en      (txctx_en),
        .txctx_we      (txctx_we),
        .txctx_addr    (txctx_addr),
        .txctx_wdata   (txctx_wdata),
        .txctx_bmask   (txctx_bmask),
        .txctx_rdata   (txctx_rdata),
        .sweeping      (tx_sweeping),
        .sweep_ending  (tx_sweep_ending),
        .ev_tx_dropped (ev_tx_dropped)
    );

    tx_store u_store (
        .clk              (clk_core_g),
        .rst_n            (rst_core_sn),
        .scan_en          (scan_en),
        .in_valid         (tx_out_valid),
        .in_data          (tx_out_data),
        .in_bytes         (tx_out_bytes),
        .in_last          (tx_out_last),
        .in_abort         (tx_out_abort),
        .in_kind          (tx_out_kind),
        .frame_start      (tx_frame_start),
        .st_ready         (tx_st_ready),
        .desc_valid       (tx_desc_valid),
        .desc_start       (tx_desc_start),
        .desc_len         (tx_desc_len),
        .desc_kind        (tx_desc_kind),
        .desc_pop         (tx_desc_pop),
        .rd_en            (tx_st_rd_en),
        .rd_addr          (tx_st_rd_addr),
        .rel_addr         (tx_rel_addr),
        .txbuf_wr_en      (txbuf_wr_en),
        .txbuf_wr_addr    (txbuf_wr_addr),
        .txbuf_wr_data    (txbuf_wr_data),
        .txbuf_rd_en      (txbuf_rd_en),
        .txbuf_rd_addr    (txbuf_rd_addr),
        .ev_tx_frame      (ev_tx_frame),
        .ev_tx_install    (ev_tx_install),
        .ev_tx_compressed (ev_tx_compressed)
    );

    link_sched u_sched (
        .clk           (clk_core_g),
        .rst_n         (rst_core_sn),
        .scan_en       (scan_en),
        .car_phase     (car_phase),
        .set_min_code  (set_min_code),
        .set_timeout   (set_timeout),
        .set_weight    (set_weight),
        .set_override  (set_override),
        .sweep_ending  (tx_sweep_ending),
        .desc_valid    (tx_desc_valid),
        .desc_start    (tx_desc_start),
        .desc_len      (tx_desc_len),
        .desc_kind     (tx_desc_kind),
        .desc_pop      (tx_desc_pop),
        .gb_cap        (tx_gb_cap),
        .gb_alive      (tx_gb_alive),
        .gb_overdue    (tx_gb_overdue),
        .gb_sent       (tx_gb_sent),
        .seg_req       (tx_seg_req),
        .seg_give      (tx_seg_give),
        .give_fields   (tx_give_fields),
        .give_addr     (tx_give_addr),
        .give_words    (tx_give_words),
        .rd_req        (tx_rd_req),
        .rd_first      (tx_rd_first),
        .rd_addr       (tx_rd_addr),
        .rd_grant      (tx_rd_grant),
        .rd_valid      (tx_rd_valid),
        .st_rd_en      (tx_st_rd_en),
        .st_rd_addr    (tx_st_rd_addr),
        .unread_valid  (tx_unread_valid),
        .unread_addr   (tx_unread_addr),
        .rel_addr      (tx_rel_addr),
        .car_code      (car_code),
        .code_ahead    (tx_code_ahead),
        .car_ok        (tx_car_ok),
        .idle_hdr      (tx_idle_hdr),
        .car_down      (tx_car_down),
        .ev_tx_segment (ev_tx_segment)
    );

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_gearbox
            car_gearbox u_gearbox (
                .clk_core     (clk_core_g),
                .rst_core_n   (rst_core_sn),
                .scan_en      (scan_en),
                .car_phase    (car_phase),
                .seg_req      (tx_seg_req[k]),
                .seg_give     (tx_seg_give[k]),
                .give_fields  (tx_give_fields),
                .give_addr    (tx_give_addr),
                .give_words   (tx_give_words),
                .rd_req       (tx_rd_req[k]),
                .rd_first     (tx_rd_first[k]),
                .rd_addr      (tx_rd_addr[9 * k +: 9]),
                .rd_grant     (tx_rd_grant[k]),
                .rd_valid     (tx_rd_valid[k]),
                .rd_data      (txbuf_rd_data),
                .unread_valid (tx_unread_valid[k]),
                .unread_addr  (tx_unread_addr[9 * k +: 9]),
                .code         (car_code[8 * k +: 8]),
                .code_ahead   (tx_code_ahead[8 * k +: 8]),
                .code_ok      (tx_car_ok[k]),
                .idle_hdr     (tx_idle_hdr),
                .car_down     (tx_car_down),
                .clk_car      (clk_car_g),
                .rst_car_n    (rst_car_sn),
                .cap          (car_cap[8 * k +: 8]),
                .cap_reg      (tx_gb_cap[8 * k +: 8]),
                .alive        (tx_gb_alive[k]),
                .overdue      (tx_gb_overdue[k]),
                .sent_toggle  (tx_gb_sent[k]),
                .tx_data      (car_tx_data[32 * k +: 32]),
                .tx_valid     (car_tx_valid[k]),
                .tx_sof       (car_tx_sof[k])
            );
        end
    endgenerate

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

    // deframers to reorder buffer
    wire [3:0]   rx_resv;
    wire [3:0]   rx_pay;
    wire [3:0]   rx_fill;
    wire [3:0]   rx_space;
    wire [3:0]   rx_pay_pend;
    wire [255:0] rx_pay_data;
    wire [3:0]   rx_pay_ack;
    wire [3:0]   rx_fill_pend;
    wire [155:0] rx_fill_data;
    wire [3:0]   rx_fill_ack;

    // deframers to resequencer
    wire [3:0]   rx_word_seen;
    wire [3:0]   rx_seg_open;
    wire [47:0]  rx_seg_seq;
    wire [3:0]   rx_seg_restart;
    wire [3:0]   rx_seg_flag_done;
    wire [3:0]   rx_seg_bad;

    // reorder buffer and resequencer
    wire         rx_rel_start;
    wire [1:0]   rx_rel_car;
    wire [4:0]   rx_rel_words;
    wire         rx_rel_credit;
    wire         rx_rel_busy;
    wire [1:0]   rx_rel_sel;
    wire         rx_rel_issue;
    wire [3:0]   rx_drop;
    wire [19:0]  rx_drop_words;
    wire [3:0]   rx_head_load;
    wire         rx_rel_load;
    wire [3:0]   rx_queued;
    wire         rx_free_low;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_deframer
            car_deframer #(
                .SLOT (k)
            ) u_deframer (
                .clk_car       (clk_car_g),
                .rst_car_n     (rst_car_sn),
                .clk           (clk_core_g),
                .rst_n         (rst_core_sn),
                .scan_en       (scan_en),
                .car_phase     (car_phase),
                .rx_data       (car_rx_data[32 * k +: 32]),
                .rx_valid      (car_rx_valid[k]),
                .rx_sof        (car_rx_sof[k]),
                .buf_resv      (rx_resv[k]),
                .buf_pay       (rx_pay[k]),
                .buf_fill      (rx_fill[k]),
                .buf_space     (rx_space[k]),
                .pay_pend      (rx_pay_pend[k]),
                .pay_data      (rx_pay_data[64 * k +: 64]),
                .pay_ack       (rx_pay_ack[k]),
                .fill_pend     (rx_fill_pend[k]),
                .fill_data     (rx_fill_data[39 * k +: 39]),
                .fill_ack      (rx_fill_ack[k]),
                .word_seen     (rx_word_seen[k]),
                .seg_open      (rx_seg_open[k]),
                .seg_seq       (rx_seg_seq[12 * k +: 12]),
                .seg_restart   (rx_seg_restart[k]),
                .seg_flag_done (rx_seg_flag_done[k]),
                .seg_bad       (rx_seg_bad[k])
            );
        end
    endgenerate

    reorder_buf u_reorder (
        .clk          (clk_core_g),
        .rst_n        (rst_core_sn),
        .scan_en      (scan_en),
        .df_resv      (rx_resv),
        .df_pay       (rx_pay),
        .df_fill      (rx_fill),
        .df_space     (rx_space),
        .df_pay_pend  (rx_pay_pend),
        .df_pay_data  (rx_pay_data),
        .df_pay_ack   (rx_pay_ack),
        .df_fill_pend (rx_fill_pend),
        .df_fill_data (rx_fill_data),
        .df_fill_ack  (rx_fill_ack),
        .rel_start    (rx_rel_start),
        .rel_car      (rx_rel_car),
        .rel_words    (rx_rel_words),
        .rel_credit   (rx_rel_credit),
        .rel_busy     (rx_rel_busy),
        .rel_sel      (rx_rel_sel),
        .rel_issue    (rx_rel_issue),
        .drop         (rx_drop),
        .drop_words   (rx_drop_words),
        .head_load    (rx_head_load),
        .rel_load     (rx_rel_load),
        .queued       (rx_queued),
        .free_low     (rx_free_low),
        .rob_wr_en    (rob_wr_en),
        .rob_wr_addr  (rob_wr_addr),
        .rob_wr_data  (rob_wr_data),
        .rob_rd_en    (rob_rd_en),
        .rob_rd_addr  (rob_rd_addr)
    );

    reseq u_reseq (
        .clk             (clk_core_g),
        .rst_n           (rst_core_sn),
        .scan_en         (scan_en),
        .cfg_phase       (cfg_phase),
        .set_timeout     (set_timeout),
        .word_seen       (rx_word_seen),
        .seg_open        (rx_seg_open),
        .seg_seq         (rx_seg_seq),
        .seg_restart     (rx_seg_restart),
        .seg_flag_done   (rx_seg_flag_done),
        .seg_bad         (rx_seg_bad),
        .rob_rd_data     (rob_rd_data),
        .head_load       (rx_head_load),
        .rel_load        (rx_rel_load),
        .queued          (rx_queued),
        .rel_issue       (rx_rel_issue),
        .rel_busy        (rx_rel_busy),
        .rel_sel         (rx_rel_sel),
        .free_low        (rx_free_low),
        .rel_start       (rx_rel_start),
        .rel_car         (rx_rel_car),
        .rel_words       (rx_rel_words),
        .rel_credit      (rx_rel_credit),
        .drop            (rx_drop),
        .drop_words      (rx_drop_words),
        .rs_valid        (rs_valid),
        .rs_ready        (rs_ready),
        .rs_data         (rs_data),
        .rs_bytes        (rs_bytes),
        .rs_sos          (rs_sos),
        .rs_eos          (rs_eos),
        .rs_first        (rs_first),
        .rs_last         (rs_last),
        .rs_kind         (rs_kind),
        .rs_mark         (rs_mark),
        .rx_active       (rx_active),
        .rx_acquiring    (rx_acquiring),
        .rx_restart_hold (rx_restart_hold),
        .ev_rx_skipped   (ev_rx_skipped),
        .ev_rx_dropped   (ev_rx_dropped),
        .ev_rx_bad       (ev_rx_bad),
        .ev_rx_restart   (ev_rx_restart)
    );

    // RX-PATH-END

    hdr_restore u_restore (
        .clk            (clk_core_g),
        .rst_n          (rst_core_sn),
        .scan_en        (scan_en),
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
