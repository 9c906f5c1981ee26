// ===========================================================================
// lag_sram_sp512x64.v - single-port 512 x 64 SRAM wrapper
// ===========================================================================

module lag_sram_sp512x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bmask,
    output reg  [63:0] dout
);

    wire [63:0] macro_dout;
    wire        mem_en;

    // enables held off in test mode
    assign mem_en = en & ~test_mode;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // read data register at the macro pins
    always @(posedge clk) begin
        dout <= macro_dout;
    end

endmodule
