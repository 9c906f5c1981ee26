// ===========================================================================
// lag_clkgen.v - clock divider, test clock muxes and reset synchronizers
// ===========================================================================

module lag_clkgen (
    input  wire       clk_core,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       rst_n,
    input  wire       rst_core_n,
    input  wire       rst_cfg_n,
    input  wire       rst_car_n,
    output wire       clk_core_g,
    output wire       clk_cfg_g,
    output wire       clk_car_g,
    output wire       rst_por_sn,
    output wire       rst_core_sn,
    output wire       rst_cfg_sn,
    output wire       rst_car_sn,
    output wire       cfg_phase,
    output wire [1:0] car_phase
);

    reg  [1:0] div_count;
    reg        div_cfg;
    reg        div_car;
    wire       scan_clk_dly;

    // core clock mux
    lag_clk_mux u_core_mux (
        .clk_func (clk_core),
        .clk_test (scan_clk),
        .sel_test (test_mode),
        .clk_out  (clk_core_g)
    );

    // power-on reset of the core side
    lag_rst_sync u_por_sync (
        .clk          (clk_core_g),
        .rst_n        (rst_n),
        .rst_domain_n (1'b1),
        .test_mode    (test_mode),
        .rst_sync_n   (rst_por_sn)
    );

    // divider: both divided clocks rise on the edge that ends count 0
    always @(posedge clk_core_g or negedge rst_por_sn) begin
        if (!rst_por_sn) begin
            div_count <= 2'd0;
            div_cfg   <= 1'b0;
            div_car   <= 1'b0;
        end else begin
            div_count <= div_count + 2'd1;
            div_cfg   <= ~div_count[0];
            div_car   <= ~div_count[1];
        end
    end

    // phase of each divided clock, 0 in the core cycle that starts at its rising edge
    assign car_phase = div_count - 2'd1;
    assign cfg_phase = ~div_count[0];

    // test clock path matched to the divider
    lag_clk_dly u_scan_dly (
        .clk_in  (clk_core_g),
        .clk_out (scan_clk_dly)
    );

    lag_clk_mux u_cfg_mux (
        .clk_func (div_cfg),
        .clk_test (scan_clk_dly),
        .sel_test (test_mode),
        .clk_out  (clk_cfg_g)
    );

    lag_clk_mux u_car_mux (
        .clk_func (div_car),
        .clk_test (scan_clk_dly),
        .sel_test (test_mode),
        .clk_out  (clk_car_g)
    );

    // domain resets
    lag_rst_sync u_core_sync (
        .clk          (clk_core_g),
        .rst_n        (rst_n),
        .rst_domain_n (rst_core_n),
        .test_mode    (test_mode),
        .rst_sync_n   (rst_core_sn)
    );

    lag_rst_sync u_cfg_sync (
        .clk          (clk_cfg_g),
        .rst_n        (rst_n),
        .rst_domain_n (rst_cfg_n),
        .test_mode    (test_mode),
        .rst_sync_n   (rst_cfg_sn)
    );

    lag_rst_sync u_car_sync (
        .clk          (clk_car_g),
        .rst_n        (rst_n),
        .rst_domain_n (rst_car_n),
        .test_mode    (test_mode),
        .rst_sync_n   (rst_car_sn)
    );

endmodule
