// ===========================================================================
// lag_clk_buf.v - forwarded clock output buffer
// ===========================================================================

module lag_clk_buf (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_buf_4 u_buf (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
