// ===========================================================================
// hold_renew_delta.v - logic that the count stop adds to the resequencer
// ===========================================================================

module hold_renew_delta (
    input  wire       clk,
    input  wire       hold,
    input  wire [1:0] hold_part,
    input  wire [3:0] seg_open,
    input  wire [3:0] seg_restart,
    input  wire       rel_busy,
    input  wire [1:0] rel_sel,
    input  wire [3:0] head_restart,
    input  wire       renew_before,
    output wire       renew_after
);

    wire flagged_due;

    assign flagged_due = |(seg_open & seg_restart) | (rel_busy & head_restart[rel_sel]);
    assign renew_after = renew_before | (hold & (hold_part != 2'd0) & flagged_due);

endmodule
