// ===========================================================================
// kit_cells.v - behaviour of the kit cells used by the proof
// ===========================================================================

// clock gate, enable latched while CLK is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_dlygate4sd1_1 (
    output wire X,
    input  wire A
);

    assign X = A;

endmodule
