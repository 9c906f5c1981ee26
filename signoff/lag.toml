# ===========================================================================
# lag.toml - sign-off configuration of the aggregation engine
# ===========================================================================

include = "signoff/lag.limits.toml"
design  = "design.json"

[files]
synth = "build/lag/synth/lag_top.v"
def   = "build/lag/final/lag_top.def"
gds   = "build/lag/final/lag_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

[timing]
max_fanout   = 8
max_slew_ns  = 2.507
max_delay_ns = 4.0

# Clock inputs come from a chip clock buffer
[[timing.port]]
name   = ["clk_core", "scan_clk"]
driver = "sg13g2_buf_8"

# Scan ports are idle in func mode, held by the chip
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode: every data port against scan_clk at the tester
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Other inputs from a chip repeater, outputs into one
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, asserted at once and released through the two-stage synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode forces the synchronized resets inactive, so rst_n clears only the synchronizer stages"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_cfg_n", "rst_car_n"]
reason = "domain reset from outside the block, sampled by two registers on the domain's own clock"

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register slave answers only OKAY and SLVERR, which share bit 0 = 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[3]"]
reason = "registers are 32-bit words with no writable field above bit 23, so the byte offset, the top write byte and its strobe are not used"
