# ===========================================================================
# eco1_patch.sdc - budget of the TIMEOUT floor logic synthesized alone
# ===========================================================================

# The floor lies between the clk_cfg setting registers and their clk_core
# readers, whose paths had 2.8 ns of slack at the slow corner in release
# 1.2. The budget of 1.43 ns is below what the logic reaches, so that
# synthesis maps it for speed.
create_clock -name budget -period 8.333

set_input_delay  3.5  -clock budget [all_inputs]
set_output_delay 3.4  -clock budget [all_outputs]
set_load         0.01 [all_outputs]
