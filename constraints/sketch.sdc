# ===========================================================================
# sketch.sdc - core clock of a unit synthesized alone
# ===========================================================================

create_clock -name clk_core -period 8.333 [get_ports clk]
