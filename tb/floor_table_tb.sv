// ===========================================================================
// floor_table_tb.sv - floor of TIMEOUT's use at every MIN_CODE
// ===========================================================================

`timescale 1ns/1ps

module floor_table_tb;

    // The formula is computed here from the specification's text alone, in real
    // arithmetic, not from the RTL's integer function:
    //   S(C)  = 8 x max(2, floor((C + 1) / 16)) bytes                  (3.3)
    //   T(C)  = (S(C) / 4 + 1) x 255 / C clk_car cycles                 (8.3)
    //   Ts(m) = the longest T(C) at codes m to 255, rounded up          (4.5)
    //   F(m)  = max(4 x (64 + Ts(m)) + 16, 2 x (64 + Ts(m)) + 648)      (4.5)
    // and a MIN_CODE of 0 acts as 1 (interface document, section 2).

    logic [7:0]  min_code;
    logic [15:0] timeout;
    wire  [15:0] timeout_used;

    lag_timeout_floor dut (
        .min_code     (min_code),
        .timeout      (timeout),
        .timeout_used (timeout_used)
    );

    int errors;
    int codes_wrong;

    function automatic int segment_bytes(input int code);
        int blocks;
        blocks = (code + 1) / 16;
        return 8 * (blocks > 2 ? blocks : 2);
    endfunction

    function automatic real segment_time(input int code);
        return (segment_bytes(code) / 4.0 + 1.0) * 255.0 / code;
    endfunction

    function automatic int longest_time(input int min_code_value);
        real longest;
        int  first;
        first   = min_code_value < 1 ? 1 : min_code_value;
        longest = 0.0;
        for (int code = first; code <= 255; code++)
            if (segment_time(code) > longest)
                longest = segment_time(code);
        return int'($ceil(longest));
    endfunction

    function automatic int floor_spec(input int min_code_value);
        int ts;
        int fall;
        int silence;
        ts      = longest_time(min_code_value);
        fall    = 4 * (64 + ts) + 16;
        silence = 2 * (64 + ts) + 648;
        return fall > silence ? fall : silence;
    endfunction

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR %s", what);
    endfunction

    // the formula against the specification's own table of F by MIN_CODE
    task automatic check_formula();
        int table_codes [11] = '{1, 2, 4, 5, 6, 7, 8, 16, 32, 64, 255};
        int table_ts    [11] = '{1275, 638, 319, 255, 213, 183, 160, 80, 40, 36, 33};
        int table_f     [11] = '{5372, 2824, 1548, 1292, 1202, 1142, 1096, 936, 856, 848, 842};
        for (int i = 0; i < 11; i++)
            if (longest_time(table_codes[i]) != table_ts[i] || floor_spec(table_codes[i]) != table_f[i])
                fail($sformatf("formula at MIN_CODE %0d gives Ts %0d and F %0d, the specification's table %0d and %0d",
                               table_codes[i], longest_time(table_codes[i]), floor_spec(table_codes[i]),
                               table_ts[i], table_f[i]));
    endtask

    // TIMEOUT at and around the floor: below it the floor is used, from it up TIMEOUT
    task automatic check_code(input int code);
        int floor;
        int probes [7];
        int wanted;
        bit wrong;
        floor  = floor_spec(code);
        probes = '{0, 64, floor - 1, floor, floor + 1, 1140, 65531};
        wrong  = 0;
        min_code = code[7:0];
        foreach (probes[i]) begin
            timeout = probes[i][15:0];
            #1;
            wanted = probes[i] < floor ? floor : probes[i];
            if (timeout_used !== wanted[15:0]) begin
                fail($sformatf("MIN_CODE %0d, TIMEOUT %0d: used as %0d, the specification gives %0d (F = %0d)",
                               code, probes[i], timeout_used, wanted, floor));
                wrong = 1;
            end
        end
        if (wrong)
            codes_wrong++;
    endtask

    initial begin
        int lowest;
        int highest;
        errors      = 0;
        codes_wrong = 0;
        check_formula();
        for (int code = 0; code < 256; code++)
            check_code(code);
        lowest  = 65535;
        highest = 0;
        for (int code = 0; code < 256; code++) begin
            if (floor_spec(code) < lowest)
                lowest = floor_spec(code);
            if (floor_spec(code) > highest)
                highest = floor_spec(code);
        end
        $display("floor table: 256 codes, 7 TIMEOUT values each, F from %0d to %0d, F(0) = F(1) = %0d",
                 lowest, highest, floor_spec(0));
        if (errors == 0)
            $display("FLOOR TABLE PASS: 256 of 256 codes agree with the formula of section 4.5");
        else
            $display("FLOOR TABLE FAIL: %0d of 256 codes differ from the formula of section 4.5 (%0d of %0d values)",
                     codes_wrong, errors, 256 * 7);
        $finish;
    end

endmodule
