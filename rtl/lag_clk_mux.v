// ===========================================================================
// lag_clk_mux.v - clock multiplexer wrapper
// ===========================================================================

module lag_clk_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire sel_test,
    output wire clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (sel_test),
        .X  (clk_out)
    );

endmodule
