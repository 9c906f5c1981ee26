# ===========================================================================
# eco2_renew.sdc - budget of the count stop term synthesized alone
# ===========================================================================

# The term lies between clk_core registers across the resequencer, the
# reorder buffer and the deframers, and feeds two gates ahead of the hold
# registers. A budget of about 3 ns leaves the long new wires their share.
create_clock -name budget -period 8.333

set_input_delay  2.5  -clock budget [all_inputs]
set_output_delay 3.0  -clock budget [all_outputs]
set_load         0.02 [all_outputs]
