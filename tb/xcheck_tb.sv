// ===========================================================================
// xcheck_tb.sv - control outputs known after reset, four states
// ===========================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD     = 8.333;
    localparam real SCAN_PERIOD     = 40.0;
    localparam int  CHECK_CYCLES    = 5000;
    localparam int  FRAMES          = 40;
    localparam int  HANDSHAKE_LIMIT = 200;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk_core = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_n;
    logic rst_core_n;
    logic rst_cfg_n;
    logic rst_car_n;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // the scan clock runs but is not selected
    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    int core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [63:0] s_axis_tdata   = 'x;
    logic [7:0]  s_axis_tkeep   = 'x;
    logic        s_axis_tlast   = 'x;
    logic        s_axis_tvalid  = 1'b0;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire  [7:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready  = 1'b0;

    logic [11:0] s_axil_awaddr  = 'x;
    logic        s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    logic [31:0] s_axil_wdata   = 'x;
    logic [3:0]  s_axil_wstrb   = 'x;
    logic        s_axil_wvalid  = 1'b0;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    logic        s_axil_bready  = 1'b0;
    logic [11:0] s_axil_araddr  = 'x;
    logic        s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    logic        s_axil_rready  = 1'b0;
    wire         clk_cfg_out;

    wire  [31:0] tx_data  [4];
    wire         tx_valid [4];
    wire         tx_sof   [4];
    logic [31:0] rx_data  [4] = '{default: 'x};
    logic        rx_valid [4] = '{default: 1'b0};
    logic        rx_sof   [4] = '{default: 1'b0};
    logic [7:0]  cap      [4] = '{8'd200, 8'd255, 8'd120, 8'd64};
    wire  [3:0]  clk_car_out;
    wire  [7:0]  scan_out;

    lag_top dut (
        .clk_core       (clk_core),
        .rst_n          (rst_n),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .rst_car_n      (rst_car_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tkeep   (s_axis_tkeep),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .clk_cfg_out    (clk_cfg_out),
        .car0_tx_data   (tx_data[0]),
        .car0_tx_valid  (tx_valid[0]),
        .car0_tx_sof    (tx_sof[0]),
        .car0_rx_data   (rx_data[0]),
        .car0_rx_valid  (rx_valid[0]),
        .car0_rx_sof    (rx_sof[0]),
        .car0_cap       (cap[0]),
        .car1_tx_data   (tx_data[1]),
        .car1_tx_valid  (tx_valid[1]),
        .car1_tx_sof    (tx_sof[1]),
        .car1_rx_data   (rx_data[1]),
        .car1_rx_valid  (rx_valid[1]),
        .car1_rx_sof    (rx_sof[1]),
        .car1_cap       (cap[1]),
        .car2_tx_data   (tx_data[2]),
        .car2_tx_valid  (tx_valid[2]),
        .car2_tx_sof    (tx_sof[2]),
        .car2_rx_data   (rx_data[2]),
        .car2_rx_valid  (rx_valid[2]),
        .car2_rx_sof    (rx_sof[2]),
        .car2_cap       (cap[2]),
        .car3_tx_data   (tx_data[3]),
        .car3_tx_valid  (tx_valid[3]),
        .car3_tx_sof    (tx_sof[3]),
        .car3_rx_data   (rx_data[3]),
        .car3_rx_valid  (rx_valid[3]),
        .car3_rx_sof    (rx_sof[3]),
        .car3_cap       (cap[3]),
        .clk_car_out    (clk_car_out),
        .scan_clk       (scan_clk),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // =======================================================================
    // Control outputs
    // =======================================================================

    localparam int CONTROLS = 29;

    wire [CONTROLS - 1:0] control = {
        s_axis_tready, m_axis_tvalid, m_axis_tlast,
        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
        tx_valid[0], tx_valid[1], tx_valid[2], tx_valid[3],
        tx_sof[0], tx_sof[1], tx_sof[2], tx_sof[3],
        clk_cfg_out, clk_car_out, scan_out
    };

    string control_name [CONTROLS] = '{
        "s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
        "car0_tx_valid", "car1_tx_valid", "car2_tx_valid", "car3_tx_valid",
        "car0_tx_sof", "car1_tx_sof", "car2_tx_sof", "car3_tx_sof",
        "clk_cfg_out", "clk_car_out[3]", "clk_car_out[2]", "clk_car_out[1]", "clk_car_out[0]",
        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
        "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
    };

    int  unknown_count [CONTROLS] = '{default: 0};
    int  first_unknown [CONTROLS] = '{default: -1};
    bit  checking = 1'b0;
    int  samples  = 0;

    // Each core cycle is sampled in both halves, so that the forwarded clocks
    // are seen high and low.
    task automatic sample_controls();
        samples++;
        for (int index = 0; index < CONTROLS; index++) begin
            logic level;
            level = control[CONTROLS - 1 - index];
            if ($isunknown(level)) begin
                if (unknown_count[index] == 0) begin
                    first_unknown[index] = core_cycle;
                    $display("ERROR core cycle %0d (%.3f ns): %s is %s", core_cycle, $realtime,
                             control_name[index], (level === 1'bz) ? "z" : "x");
                end
                unknown_count[index]++;
            end
        end
    endtask

    initial begin
        wait (checking);
        while (checking) begin
            @(posedge clk_core) #(CORE_PERIOD / 4.0);
            sample_controls();
            @(negedge clk_core) #(CORE_PERIOD / 4.0);
            sample_controls();
        end
    end

    // =======================================================================
    // Reset sequence
    // =======================================================================

    // The resets start unknown and fall after 1 ps, so that every process
    // already waits on their edges. Each is held for its minimum length; the
    // divided clocks stop while rst_n is low, so the cfg and car resets are
    // counted in their own cycles from its release.
    initial begin
        #0.001;
        rst_n      = 1'b0;
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        rst_car_n  = 1'b0;
        repeat (16) @(posedge clk_core);
        #1;
        rst_n      = 1'b1;
        rst_core_n = 1'b1;
        checking   = 1'b1;
        fork
            begin
                repeat (8) @(posedge clk_cfg_out);
                #1;
                rst_cfg_n = 1'b1;
            end
            begin
                repeat (8) @(posedge clk_car_out[0]);
                #1;
                rst_car_n = 1'b1;
            end
        join
    end

    // =======================================================================
    // Carrier loopback
    // =======================================================================

    // Each carrier's TX word comes back one car cycle later, with the data
    // unknown whenever no word is sent.
    for (genvar k = 0; k < 4; k++) begin : g_loop
        always @(posedge clk_car_out[k]) begin
            rx_valid[k] <= #1 tx_valid[k];
            rx_sof[k]   <= #1 tx_sof[k];
            rx_data[k]  <= #1 (tx_valid[k] === 1'b1) ? tx_data[k] : 'x;
        end
    end

    // =======================================================================
    // Ethernet sink
    // =======================================================================

    int frames_out = 0;

    always @(posedge clk_core) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
            frames_out <= frames_out + 1;
        end
        m_axis_tready <= #1 (core_cycle % 7 != 3);
    end

    // =======================================================================
    // Ethernet source
    // =======================================================================

    int frames_in = 0;
    int stalls    = 0;

    // A handshake that is never answered is reported and given up, so that
    // the run still reaches its verdict.
    function automatic void stall(input string what);
        stalls++;
        $display("ERROR core cycle %0d: %s", core_cycle, what);
    endfunction

    // Tagged frames over a few flows are installed and then compressed; every
    // fourth frame is untagged and goes plain.
    task automatic send_frame(input int length, input bit with_tag, input int flow);
        logic [7:0] frame [];
        int         waited;
        frame = new[length];
        foreach (frame[index]) begin
            frame[index] = 8'($urandom);
        end
        for (int index = 0; index < 6; index++) begin
            frame[index]     = (index == 5) ? 8'(flow) : 8'h02;
            frame[index + 6] = (index == 5) ? 8'h10 : 8'h04;
        end
        if (with_tag) begin
            frame[12] = 8'h81;
            frame[13] = 8'h00;
            frame[14] = 8'h00;
            frame[15] = 8'(flow + 1);
            frame[16] = 8'h08;
            frame[17] = 8'h00;
        end else begin
            frame[12] = 8'h08;
            frame[13] = 8'h00;
        end

        for (int start = 0; start < length; start += 8) begin
            for (int lane = 0; lane < 8; lane++) begin
                s_axis_tdata[8 * lane +: 8] = (start + lane < length) ? frame[start + lane] : 8'hxx;
                s_axis_tkeep[lane]          = (start + lane < length);
            end
            s_axis_tlast  = (start + 8 >= length);
            s_axis_tvalid = 1'b1;
            waited = 0;
            do begin
                @(posedge clk_core);
                waited++;
            end while (s_axis_tready !== 1'b1 && waited < HANDSHAKE_LIMIT);
            #1;
            if (waited >= HANDSHAKE_LIMIT) begin
                stall($sformatf("beat of frame %0d not accepted", frames_in));
                break;
            end
        end
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = 'x;
        s_axis_tkeep  = 'x;
        s_axis_tlast  = 'x;
        frames_in++;
    endtask

    // the TX table sweep of 512 core cycles follows the core reset
    initial begin
        wait (rst_core_n);
        repeat (600) @(posedge clk_core);
        #1;
        for (int frame = 0; frame < FRAMES; frame++) begin
            send_frame(64 + (frame * 37) % 160, frame % 4 != 3, frame % 5);
            repeat (40) @(posedge clk_core);
            #1;
        end
    end

    // =======================================================================
    // Register port
    // =======================================================================

    task automatic axil_write(input int address, input logic [31:0] data);
        int waited;
        s_axil_awaddr  = 12'(address);
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hf;
        s_axil_wvalid  = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (s_axil_awready !== 1'b1 && waited < HANDSHAKE_LIMIT);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 'x;
        s_axil_wvalid  = 1'b0;
        s_axil_wdata   = 'x;
        s_axil_wstrb   = 'x;
        if (waited >= HANDSHAKE_LIMIT) begin
            stall($sformatf("register write to 0x%03h not accepted", address));
            return;
        end

        s_axil_bready = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
        #1;
        s_axil_bready = 1'b0;
        if (waited >= HANDSHAKE_LIMIT) begin
            stall($sformatf("register write to 0x%03h not answered", address));
        end
    endtask

    task automatic axil_read(input int address, output logic [31:0] data);
        int waited;
        data           = 'x;
        s_axil_araddr  = 12'(address);
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
        #1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = 'x;
        if (waited >= HANDSHAKE_LIMIT) begin
            stall($sformatf("register read of 0x%03h not accepted", address));
            return;
        end

        s_axil_rready = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg_out);
            waited++;
        end while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
        data = s_axil_rdata;
        #1;
        s_axil_rready = 1'b0;
        if (waited >= HANDSHAKE_LIMIT) begin
            stall($sformatf("register read of 0x%03h not answered", address));
        end
    endtask

    logic [31:0] identifier;
    logic [31:0] status;
    logic [31:0] unmapped;

    initial begin
        wait (rst_cfg_n);
        repeat (20) @(posedge clk_cfg_out);
        #1;
        axil_read(12'h000, identifier);
        axil_write(12'h024, 32'h0000_0080);
        axil_write(12'h038, 32'h0000_0140);
        axil_read(12'h008, status);
        axil_read(12'h300, unmapped);
    end

    // =======================================================================
    // Verdict
    // =======================================================================

    initial begin
        int          failed;
        logic [31:0] tx_frames;
        logic [31:0] rx_frames;

        wait (checking);
        repeat (CHECK_CYCLES) @(posedge clk_core);
        #1;
        axil_write(12'h004, 32'h0000_0001);
        axil_read(12'h100, tx_frames);
        axil_read(12'h114, rx_frames);
        repeat (4) @(posedge clk_core);
        #(CORE_PERIOD / 2.0);
        checking = 1'b0;

        $display("ID 0x%h, TX_FRAMES %0d, RX_FRAMES %0d, frames in %0d, frames out %0d",
                 identifier, tx_frames, rx_frames, frames_in, frames_out);
        failed = (stalls > 0);
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_count[index] > 0) begin
                $display("ERROR %s unknown in %0d samples, first in core cycle %0d",
                         control_name[index], unknown_count[index], first_unknown[index]);
                failed = 1;
            end
        end
        if (failed) begin
            $display("XCHECK FAIL");
            $fatal(1);
        end
        $display("XCHECK PASS: %0d control outputs known in %0d samples over %0d core cycles",
                 CONTROLS, samples, samples / 2);
        $finish;
    end

endmodule
