// ===========================================================================
// lag_timeout_floor.v - floor of TIMEOUT's use by MIN_CODE
// ===========================================================================

module lag_timeout_floor (
    input  wire [7:0]  min_code,
    input  wire [15:0] timeout,
    output wire [15:0] timeout_used
);

    // Floor in core cycles, the larger of two gaps between flagged heads:
    // the keep-alive interval and the longest segment time at or above the
    // code, four core cycles to a clk_car cycle, with 16 for the receive
    // path; and half of that gap with the deframer's silence limit of 320
    // clk_car cycles, which ends an abandoned segment.
    function [15:0] floor_of;
        input integer code;
        integer carrier_code;
        integer words;
        integer cycles;
        integer longest;
        integer total;
        begin
            longest = 0;
            for (carrier_code = (code < 1) ? 1 : code; carrier_code < 256; carrier_code = carrier_code + 1) begin
                words  = 2 * (((carrier_code + 1) / 16 > 2) ? (carrier_code + 1) / 16 : 2) + 1;
                cycles = (words * 255 + carrier_code - 1) / carrier_code;
                if (cycles > longest) begin
                    longest = cycles;
                end
            end
            total    = 4 * (64 + longest) + 16;
            if (2 * (64 + longest) + 648 > total) begin
                total = 2 * (64 + longest) + 648;
            end
            floor_of = total[15:0];
        end
    endfunction

    // table by code
    wire [15:0] floor_table [0:255];

    genvar code;
    generate
        for (code = 0; code < 256; code = code + 1) begin : g_floor
            assign floor_table[code] = floor_of(code);
        end
    endgenerate

    wire [15:0] floor;

    assign floor        = floor_table[min_code];
    assign timeout_used = (timeout < floor) ? floor : timeout;

endmodule
