// ===========================================================================
// lag_rst_sync.v - domain reset synchronizer
// ===========================================================================

module lag_rst_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire rst_domain_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    // domain reset sampled, so that it asserts and releases on this clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= rst_domain_n;
            stage2 <= stage1;
        end
    end

    // reset held inactive in test mode
    assign rst_sync_n = stage2 | test_mode;

endmodule
