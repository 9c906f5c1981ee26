// ===========================================================================
// window17.v - restart window count of the scheduler, 17 bits
// ===========================================================================

module window17 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] timeout,
    input  wire        sweep_ending,
    input  wire        car_ok_any,
    output wire        restart
);

    reg [16:0] restart_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_count <= 17'd0;
        end else if (sweep_ending) begin
            restart_count <= {timeout, 1'b0} + 17'd8;
        end else if ((restart_count != 17'd0) & car_ok_any) begin
            restart_count <= restart_count - 17'd1;
        end
    end

    assign restart = (restart_count != 17'd0);

endmodule
