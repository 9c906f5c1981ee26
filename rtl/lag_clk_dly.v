// ===========================================================================
// lag_clk_dly.v - test clock delay matching the divider
// ===========================================================================

module lag_clk_dly (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_dlygate4sd1_1 u_dly (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
