// ===========================================================================
// eco2_renew.v - count stop term, mapped onto spare cells
// ===========================================================================

// The release netlist has no hold_renew net. Its hook is the flagged-head
// term |(head_valid & head_restart), which the hold registers share with
// restart_seen. This module gives the hold registers' loads of that term
// the count stop as well; the term added here is 0 outside the last two
// parts of the hold, so restart_seen reads the same through either net.
module eco2_renew (
    input  wire       flagged_head,
    input  wire       hold,
    input  wire [1:0] hold_part,
    input  wire [3:0] seg_open,
    input  wire [3:0] seg_restart,
    input  wire       rel_busy,
    input  wire [1:0] rel_sel,
    input  wire [3:0] head_restart,
    output wire       renew_term
);

    wire flagged_due;

    assign flagged_due = |(seg_open & seg_restart) | (rel_busy & head_restart[rel_sel]);
    assign renew_term  = flagged_head | (hold & (hold_part != 2'd0) & flagged_due);

endmodule
