// ===========================================================================
// lag_sram_tp512x32.v - two-port 512 x 32 SRAM wrapper
// ===========================================================================

module lag_sram_tp512x32 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output reg  [31:0] rd_data
);

    wire [31:0] macro_dout;
    wire        wr_men;
    wire        rd_men;

    // enables held off in test mode
    assign wr_men = wr_en & ~test_mode;
    assign rd_men = rd_en & ~test_mode;

    // port A writes, port B reads
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_men),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_men),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read data register at the macro pins
    always @(posedge clk) begin
        rd_data <= macro_dout;
    end

endmodule
