// ===========================================================================
// lag_crc7.v - CRC-7 of a segment header's fields
// ===========================================================================

module lag_crc7 (
    input  wire [24:0] fields,
    output reg  [6:0]  crc
);

    // x^7 + x^3 + 1, field bit 24 first, register cleared
    integer n;
    reg     feedback;

    always @(*) begin
        crc = 7'd0;
        feedback = 1'b0;
        for (n = 24; n >= 0; n = n - 1) begin
            feedback = crc[6] ^ fields[n];
            crc = {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
        end
    end

endmodule
