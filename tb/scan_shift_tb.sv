// ===========================================================================
// scan_shift_tb.sv - shift test through every chain of the scan netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS      = 8;
    localparam real SCAN_PERIOD = 40.0;
    localparam int  MARGIN      = 64;

    // =======================================================================
    // Design under test
    // =======================================================================

    logic       scan_clk  = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en   = 1'b1;
    logic [7:0] scan_in   = 8'd0;
    wire  [7:0] scan_out;

    // Functional inputs are held at known levels, and rst_n stays high so that
    // only the synchronizer stages see it.
    lag_top dut (
        .clk_core       (1'b0),
        .rst_n          (1'b1),
        .rst_core_n     (1'b1),
        .rst_cfg_n      (1'b1),
        .rst_car_n      (1'b1),
        .s_axis_tdata   (64'd0),
        .s_axis_tkeep   (8'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (),
        .m_axis_tdata   (),
        .m_axis_tkeep   (),
        .m_axis_tlast   (),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .clk_cfg_out    (),
        .car0_tx_data   (),
        .car0_tx_valid  (),
        .car0_tx_sof    (),
        .car0_rx_data   (32'd0),
        .car0_rx_valid  (1'b0),
        .car0_rx_sof    (1'b0),
        .car0_cap       (8'd0),
        .car1_tx_data   (),
        .car1_tx_valid  (),
        .car1_tx_sof    (),
        .car1_rx_data   (32'd0),
        .car1_rx_valid  (1'b0),
        .car1_rx_sof    (1'b0),
        .car1_cap       (8'd0),
        .car2_tx_data   (),
        .car2_tx_valid  (),
        .car2_tx_sof    (),
        .car2_rx_data   (32'd0),
        .car2_rx_valid  (1'b0),
        .car2_rx_sof    (1'b0),
        .car2_cap       (8'd0),
        .car3_tx_data   (),
        .car3_tx_valid  (),
        .car3_tx_sof    (),
        .car3_rx_data   (32'd0),
        .car3_rx_valid  (1'b0),
        .car3_rx_sof    (1'b0),
        .car3_cap       (8'd0),
        .clk_car_out    (),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =======================================================================
    // Pattern
    // =======================================================================

    // Each stream is made of 16-bit words holding a marker nibble, the chain
    // number and a word count, so that within a run it matches neither
    // itself at another offset nor the stream of another chain.
    function automatic logic pattern_bit(int chain, int index);
        logic [15:0] word;
        logic [7:0]  count;
        count = 8'(index / 16);
        word  = {4'b1010, 4'(chain), count};
        return word[15 - index % 16];
    endfunction

    // =======================================================================
    // Shift
    // =======================================================================

    int   length [CHAINS];
    int   first_known [CHAINS];
    int   mismatches [CHAINS];
    int   unknowns [CHAINS];
    logic observed [CHAINS][$];
    int   longest;
    int   shifts;
    int   failed;

    initial begin
        failed  = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("ERROR no length for chain %0d (+length%0d=N)", chain, chain);
                failed = 1;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            first_known[chain] = -1;
            mismatches[chain]  = 0;
            unknowns[chain]    = 0;
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL: chain lengths missing");
            $fatal(1);
        end

        // The chains are filled and then shifted as far again, so that the
        // checked part of each stream is longer than its chain.
        shifts = 2 * longest + MARGIN;

        for (int shift = 0; shift < shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain].push_back(scan_out[chain]);
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    first_known[chain] = shift;
                end
                if (shift >= length[chain]) begin
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                    end else if (scan_out[chain] !== pattern_bit(chain, shift - length[chain])) begin
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern_bit(chain, shift);
            end
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
        end

        report();
    end

    // =======================================================================
    // Report
    // =======================================================================

    // Every flop starts unknown, so the first known bit on a chain's output
    // gives the length of the path from its input. The 8 bits from there name
    // the chain whose pattern arrived.
    function automatic int source_chain(int chain);
        logic [7:0] head;
        if (first_known[chain] < 0 || first_known[chain] + 8 > observed[chain].size()) begin
            return -1;
        end
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            head[7 - bit_index] = observed[chain][first_known[chain] + bit_index];
        end
        return (head[7:4] === 4'b1010 && !$isunknown(head)) ? int'(head[3:0]) : -1;
    endfunction

    task automatic report();
        int total;
        total = 0;
        $display("chain  length  first known  checked  mismatches  unknown  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            string result;
            int    source;
            source = source_chain(chain);
            if (source < 0) begin
                result = "FAIL, no chain pattern seen";
            end else if (source != chain) begin
                result = $sformatf("FAIL, pattern of chain %0d", source);
            end else if (first_known[chain] != length[chain]) begin
                result = $sformatf("FAIL, length %0d", first_known[chain]);
            end else if (mismatches[chain] > 0 || unknowns[chain] > 0) begin
                result = "FAIL, bits differ";
            end else begin
                result = "ok";
            end
            if (result != "ok") begin
                failed = 1;
            end
            $display("%5d  %6d  %11d  %7d  %10d  %7d  %s", chain, length[chain], first_known[chain],
                     shifts - length[chain], mismatches[chain], unknowns[chain], result);
            total += length[chain];
        end

        if (failed) begin
            $display("SCAN SHIFT FAIL");
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, total, shifts);
        $finish;
    endtask

endmodule
