# ===========================================================================
# lag_common.toml - modes, ports, crossings and power of the block
# ===========================================================================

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

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Feed points where the chip's TopMetal2 straps, a VDD and VSS pair every
# 151.2 um, cross the TopMetal1 straps; written by flow/power_sources.py
[power]
sources.VDD = [
    ["TopMetal1", 30.08, 493.60], ["TopMetal1", 30.08, 644.80], ["TopMetal1", 30.08, 796.00], ["TopMetal1", 30.08, 947.20],
    ["TopMetal1", 30.08, 1098.40], ["TopMetal1", 30.08, 1249.60], ["TopMetal1", 30.08, 1400.80], ["TopMetal1", 30.08, 1552.00],
    ["TopMetal1", 105.68, 493.60], ["TopMetal1", 105.68, 644.80], ["TopMetal1", 105.68, 796.00], ["TopMetal1", 105.68, 947.20],
    ["TopMetal1", 105.68, 1098.40], ["TopMetal1", 105.68, 1249.60], ["TopMetal1", 105.68, 1400.80], ["TopMetal1", 105.68, 1552.00],
    ["TopMetal1", 181.28, 493.60], ["TopMetal1", 181.28, 644.80], ["TopMetal1", 181.28, 796.00], ["TopMetal1", 181.28, 947.20],
    ["TopMetal1", 181.28, 1098.40], ["TopMetal1", 181.28, 1249.60], ["TopMetal1", 181.28, 1400.80], ["TopMetal1", 181.28, 1552.00],
    ["TopMetal1", 256.88, 493.60], ["TopMetal1", 256.88, 644.80], ["TopMetal1", 256.88, 796.00], ["TopMetal1", 256.88, 947.20],
    ["TopMetal1", 256.88, 1098.40], ["TopMetal1", 256.88, 1249.60], ["TopMetal1", 256.88, 1400.80], ["TopMetal1", 256.88, 1552.00],
    ["TopMetal1", 332.48, 493.60], ["TopMetal1", 332.48, 644.80], ["TopMetal1", 332.48, 796.00], ["TopMetal1", 332.48, 947.20],
    ["TopMetal1", 332.48, 1098.40], ["TopMetal1", 332.48, 1249.60], ["TopMetal1", 332.48, 1400.80], ["TopMetal1", 332.48, 1552.00],
    ["TopMetal1", 408.08, 493.60], ["TopMetal1", 408.08, 644.80], ["TopMetal1", 408.08, 796.00], ["TopMetal1", 408.08, 947.20],
    ["TopMetal1", 408.08, 1098.40], ["TopMetal1", 408.08, 1249.60], ["TopMetal1", 408.08, 1400.80], ["TopMetal1", 408.08, 1552.00],
    ["TopMetal1", 483.68, 493.60], ["TopMetal1", 483.68, 644.80], ["TopMetal1", 483.68, 796.00], ["TopMetal1", 483.68, 947.20],
    ["TopMetal1", 483.68, 1098.40], ["TopMetal1", 483.68, 1249.60], ["TopMetal1", 483.68, 1400.80], ["TopMetal1", 483.68, 1552.00],
    ["TopMetal1", 559.28, 40.00], ["TopMetal1", 559.28, 191.20], ["TopMetal1", 559.28, 342.40], ["TopMetal1", 559.28, 493.60],
    ["TopMetal1", 559.28, 644.80], ["TopMetal1", 559.28, 796.00], ["TopMetal1", 559.28, 947.20], ["TopMetal1", 559.28, 1098.40],
    ["TopMetal1", 559.28, 1249.60], ["TopMetal1", 559.28, 1400.80], ["TopMetal1", 559.28, 1552.00], ["TopMetal1", 634.88, 40.00],
    ["TopMetal1", 634.88, 191.20], ["TopMetal1", 634.88, 342.40], ["TopMetal1", 634.88, 493.60], ["TopMetal1", 634.88, 644.80],
    ["TopMetal1", 634.88, 796.00], ["TopMetal1", 634.88, 947.20], ["TopMetal1", 634.88, 1098.40], ["TopMetal1", 634.88, 1249.60],
    ["TopMetal1", 634.88, 1400.80], ["TopMetal1", 634.88, 1552.00], ["TopMetal1", 710.48, 40.00], ["TopMetal1", 710.48, 191.20],
    ["TopMetal1", 710.48, 342.40], ["TopMetal1", 710.48, 493.60], ["TopMetal1", 710.48, 644.80], ["TopMetal1", 710.48, 796.00],
    ["TopMetal1", 710.48, 947.20], ["TopMetal1", 710.48, 1098.40], ["TopMetal1", 710.48, 1249.60], ["TopMetal1", 710.48, 1400.80],
    ["TopMetal1", 710.48, 1552.00], ["TopMetal1", 786.08, 40.00], ["TopMetal1", 786.08, 191.20], ["TopMetal1", 786.08, 342.40],
    ["TopMetal1", 786.08, 493.60], ["TopMetal1", 786.08, 644.80], ["TopMetal1", 786.08, 796.00], ["TopMetal1", 786.08, 947.20],
    ["TopMetal1", 786.08, 1098.40], ["TopMetal1", 786.08, 1249.60], ["TopMetal1", 786.08, 1400.80], ["TopMetal1", 786.08, 1552.00],
    ["TopMetal1", 861.68, 40.00], ["TopMetal1", 861.68, 191.20], ["TopMetal1", 861.68, 342.40], ["TopMetal1", 861.68, 493.60],
    ["TopMetal1", 861.68, 644.80], ["TopMetal1", 861.68, 796.00], ["TopMetal1", 861.68, 947.20], ["TopMetal1", 861.68, 1098.40],
    ["TopMetal1", 861.68, 1249.60], ["TopMetal1", 861.68, 1400.80], ["TopMetal1", 861.68, 1552.00], ["TopMetal1", 937.28, 40.00],
    ["TopMetal1", 937.28, 191.20], ["TopMetal1", 937.28, 342.40], ["TopMetal1", 937.28, 493.60], ["TopMetal1", 937.28, 644.80],
    ["TopMetal1", 937.28, 796.00], ["TopMetal1", 937.28, 947.20], ["TopMetal1", 937.28, 1098.40], ["TopMetal1", 937.28, 1249.60],
    ["TopMetal1", 937.28, 1400.80], ["TopMetal1", 937.28, 1552.00], ["TopMetal1", 1012.88, 40.00], ["TopMetal1", 1012.88, 191.20],
    ["TopMetal1", 1012.88, 342.40], ["TopMetal1", 1012.88, 493.60], ["TopMetal1", 1012.88, 644.80], ["TopMetal1", 1012.88, 796.00],
    ["TopMetal1", 1012.88, 947.20], ["TopMetal1", 1012.88, 1098.40], ["TopMetal1", 1012.88, 1249.60], ["TopMetal1", 1012.88, 1400.80],
    ["TopMetal1", 1012.88, 1552.00], ["TopMetal1", 1088.48, 40.00], ["TopMetal1", 1088.48, 191.20], ["TopMetal1", 1088.48, 342.40],
    ["TopMetal1", 1088.48, 493.60], ["TopMetal1", 1088.48, 644.80], ["TopMetal1", 1088.48, 796.00], ["TopMetal1", 1088.48, 947.20],
    ["TopMetal1", 1088.48, 1098.40], ["TopMetal1", 1088.48, 1249.60], ["TopMetal1", 1088.48, 1400.80], ["TopMetal1", 1088.48, 1552.00],
    ["TopMetal1", 1164.08, 40.00], ["TopMetal1", 1164.08, 191.20], ["TopMetal1", 1164.08, 342.40], ["TopMetal1", 1164.08, 493.60],
    ["TopMetal1", 1164.08, 644.80], ["TopMetal1", 1164.08, 796.00], ["TopMetal1", 1164.08, 947.20], ["TopMetal1", 1164.08, 1098.40],
    ["TopMetal1", 1164.08, 1249.60], ["TopMetal1", 1164.08, 1400.80], ["TopMetal1", 1164.08, 1552.00], ["TopMetal1", 1239.68, 40.00],
    ["TopMetal1", 1239.68, 191.20], ["TopMetal1", 1239.68, 342.40], ["TopMetal1", 1239.68, 493.60], ["TopMetal1", 1239.68, 644.80],
    ["TopMetal1", 1239.68, 796.00], ["TopMetal1", 1239.68, 947.20], ["TopMetal1", 1239.68, 1098.40], ["TopMetal1", 1239.68, 1249.60],
    ["TopMetal1", 1239.68, 1400.80], ["TopMetal1", 1239.68, 1552.00], ["TopMetal1", 1315.28, 40.00], ["TopMetal1", 1315.28, 191.20],
    ["TopMetal1", 1315.28, 342.40], ["TopMetal1", 1315.28, 493.60], ["TopMetal1", 1315.28, 644.80], ["TopMetal1", 1315.28, 796.00],
    ["TopMetal1", 1315.28, 947.20], ["TopMetal1", 1315.28, 1098.40], ["TopMetal1", 1315.28, 1249.60], ["TopMetal1", 1315.28, 1400.80],
    ["TopMetal1", 1315.28, 1552.00], ["TopMetal1", 1390.88, 40.00], ["TopMetal1", 1390.88, 191.20], ["TopMetal1", 1390.88, 342.40],
    ["TopMetal1", 1390.88, 493.60], ["TopMetal1", 1390.88, 644.80], ["TopMetal1", 1390.88, 796.00], ["TopMetal1", 1390.88, 947.20],
    ["TopMetal1", 1390.88, 1098.40], ["TopMetal1", 1390.88, 1249.60], ["TopMetal1", 1390.88, 1400.80], ["TopMetal1", 1390.88, 1552.00],
    ["TopMetal1", 1466.48, 40.00], ["TopMetal1", 1466.48, 191.20], ["TopMetal1", 1466.48, 342.40], ["TopMetal1", 1466.48, 493.60],
    ["TopMetal1", 1466.48, 644.80], ["TopMetal1", 1466.48, 796.00], ["TopMetal1", 1466.48, 947.20], ["TopMetal1", 1466.48, 1098.40],
    ["TopMetal1", 1466.48, 1249.60], ["TopMetal1", 1466.48, 1400.80], ["TopMetal1", 1466.48, 1552.00], ["TopMetal1", 1542.08, 40.00],
    ["TopMetal1", 1542.08, 191.20], ["TopMetal1", 1542.08, 342.40], ["TopMetal1", 1542.08, 493.60], ["TopMetal1", 1542.08, 644.80],
    ["TopMetal1", 1542.08, 796.00], ["TopMetal1", 1542.08, 947.20], ["TopMetal1", 1542.08, 1098.40], ["TopMetal1", 1542.08, 1249.60],
    ["TopMetal1", 1542.08, 1400.80], ["TopMetal1", 1542.08, 1552.00], ["TopMetal1", 1617.68, 40.00], ["TopMetal1", 1617.68, 191.20],
    ["TopMetal1", 1617.68, 342.40], ["TopMetal1", 1617.68, 493.60], ["TopMetal1", 1617.68, 644.80], ["TopMetal1", 1617.68, 796.00],
    ["TopMetal1", 1617.68, 947.20], ["TopMetal1", 1617.68, 1098.40], ["TopMetal1", 1617.68, 1249.60], ["TopMetal1", 1617.68, 1400.80],
    ["TopMetal1", 1617.68, 1552.00], ["TopMetal1", 1693.28, 40.00], ["TopMetal1", 1693.28, 191.20], ["TopMetal1", 1693.28, 342.40],
    ["TopMetal1", 1693.28, 493.60], ["TopMetal1", 1693.28, 644.80], ["TopMetal1", 1693.28, 796.00], ["TopMetal1", 1693.28, 947.20],
    ["TopMetal1", 1693.28, 1098.40], ["TopMetal1", 1693.28, 1249.60], ["TopMetal1", 1693.28, 1400.80], ["TopMetal1", 1693.28, 1552.00],
    ["TopMetal1", 1768.88, 40.00], ["TopMetal1", 1768.88, 191.20], ["TopMetal1", 1768.88, 342.40], ["TopMetal1", 1768.88, 493.60],
    ["TopMetal1", 1768.88, 644.80], ["TopMetal1", 1768.88, 796.00], ["TopMetal1", 1768.88, 947.20], ["TopMetal1", 1768.88, 1098.40],
    ["TopMetal1", 1768.88, 1249.60], ["TopMetal1", 1768.88, 1400.80], ["TopMetal1", 1768.88, 1552.00], ["TopMetal1", 1844.48, 40.00],
    ["TopMetal1", 1844.48, 191.20], ["TopMetal1", 1844.48, 342.40], ["TopMetal1", 1844.48, 493.60], ["TopMetal1", 1844.48, 644.80],
    ["TopMetal1", 1844.48, 796.00], ["TopMetal1", 1844.48, 947.20], ["TopMetal1", 1844.48, 1098.40], ["TopMetal1", 1844.48, 1249.60],
    ["TopMetal1", 1844.48, 1400.80], ["TopMetal1", 1844.48, 1552.00], ["TopMetal1", 1920.08, 40.00], ["TopMetal1", 1920.08, 191.20],
    ["TopMetal1", 1920.08, 342.40], ["TopMetal1", 1920.08, 493.60], ["TopMetal1", 1920.08, 644.80], ["TopMetal1", 1920.08, 796.00],
    ["TopMetal1", 1920.08, 947.20], ["TopMetal1", 1920.08, 1098.40], ["TopMetal1", 1920.08, 1249.60], ["TopMetal1", 1920.08, 1400.80],
    ["TopMetal1", 1920.08, 1552.00], ["TopMetal1", 1995.68, 40.00], ["TopMetal1", 1995.68, 191.20], ["TopMetal1", 1995.68, 342.40],
    ["TopMetal1", 1995.68, 493.60], ["TopMetal1", 1995.68, 644.80], ["TopMetal1", 1995.68, 796.00], ["TopMetal1", 1995.68, 947.20],
    ["TopMetal1", 1995.68, 1098.40], ["TopMetal1", 1995.68, 1249.60], ["TopMetal1", 1995.68, 1400.80], ["TopMetal1", 1995.68, 1552.00],
    ["TopMetal1", 2071.28, 40.00], ["TopMetal1", 2071.28, 191.20], ["TopMetal1", 2071.28, 342.40], ["TopMetal1", 2071.28, 493.60],
    ["TopMetal1", 2071.28, 644.80], ["TopMetal1", 2071.28, 796.00], ["TopMetal1", 2071.28, 947.20], ["TopMetal1", 2071.28, 1098.40],
    ["TopMetal1", 2071.28, 1249.60], ["TopMetal1", 2071.28, 1400.80], ["TopMetal1", 2071.28, 1552.00], ["TopMetal1", 2146.88, 40.00],
    ["TopMetal1", 2146.88, 191.20], ["TopMetal1", 2146.88, 342.40], ["TopMetal1", 2146.88, 493.60], ["TopMetal1", 2146.88, 644.80],
    ["TopMetal1", 2146.88, 796.00], ["TopMetal1", 2146.88, 947.20], ["TopMetal1", 2146.88, 1098.40], ["TopMetal1", 2146.88, 1249.60],
    ["TopMetal1", 2146.88, 1400.80], ["TopMetal1", 2146.88, 1552.00], ["TopMetal1", 2222.48, 40.00], ["TopMetal1", 2222.48, 191.20],
    ["TopMetal1", 2222.48, 342.40], ["TopMetal1", 2222.48, 493.60], ["TopMetal1", 2222.48, 644.80], ["TopMetal1", 2222.48, 796.00],
    ["TopMetal1", 2222.48, 947.20], ["TopMetal1", 2222.48, 1098.40], ["TopMetal1", 2222.48, 1249.60], ["TopMetal1", 2222.48, 1400.80],
    ["TopMetal1", 2222.48, 1552.00], ["TopMetal1", 2298.08, 40.00], ["TopMetal1", 2298.08, 191.20], ["TopMetal1", 2298.08, 342.40],
    ["TopMetal1", 2298.08, 493.60], ["TopMetal1", 2298.08, 644.80], ["TopMetal1", 2298.08, 796.00], ["TopMetal1", 2298.08, 947.20],
    ["TopMetal1", 2298.08, 1098.40], ["TopMetal1", 2298.08, 1249.60], ["TopMetal1", 2298.08, 1400.80], ["TopMetal1", 2298.08, 1552.00],
    ["TopMetal1", 2373.68, 40.00], ["TopMetal1", 2373.68, 191.20], ["TopMetal1", 2373.68, 342.40], ["TopMetal1", 2373.68, 493.60],
    ["TopMetal1", 2373.68, 644.80], ["TopMetal1", 2373.68, 796.00], ["TopMetal1", 2373.68, 947.20], ["TopMetal1", 2373.68, 1098.40],
    ["TopMetal1", 2373.68, 1249.60], ["TopMetal1", 2373.68, 1400.80], ["TopMetal1", 2373.68, 1552.00],
]
sources.VSS = [
    ["TopMetal1", 38.08, 501.60], ["TopMetal1", 38.08, 652.80], ["TopMetal1", 38.08, 804.00], ["TopMetal1", 38.08, 955.20],
    ["TopMetal1", 38.08, 1106.40], ["TopMetal1", 38.08, 1257.60], ["TopMetal1", 38.08, 1408.80], ["TopMetal1", 38.08, 1560.00],
    ["TopMetal1", 113.68, 501.60], ["TopMetal1", 113.68, 652.80], ["TopMetal1", 113.68, 804.00], ["TopMetal1", 113.68, 955.20],
    ["TopMetal1", 113.68, 1106.40], ["TopMetal1", 113.68, 1257.60], ["TopMetal1", 113.68, 1408.80], ["TopMetal1", 113.68, 1560.00],
    ["TopMetal1", 189.28, 501.60], ["TopMetal1", 189.28, 652.80], ["TopMetal1", 189.28, 804.00], ["TopMetal1", 189.28, 955.20],
    ["TopMetal1", 189.28, 1106.40], ["TopMetal1", 189.28, 1257.60], ["TopMetal1", 189.28, 1408.80], ["TopMetal1", 189.28, 1560.00],
    ["TopMetal1", 264.88, 501.60], ["TopMetal1", 264.88, 652.80], ["TopMetal1", 264.88, 804.00], ["TopMetal1", 264.88, 955.20],
    ["TopMetal1", 264.88, 1106.40], ["TopMetal1", 264.88, 1257.60], ["TopMetal1", 264.88, 1408.80], ["TopMetal1", 264.88, 1560.00],
    ["TopMetal1", 340.48, 501.60], ["TopMetal1", 340.48, 652.80], ["TopMetal1", 340.48, 804.00], ["TopMetal1", 340.48, 955.20],
    ["TopMetal1", 340.48, 1106.40], ["TopMetal1", 340.48, 1257.60], ["TopMetal1", 340.48, 1408.80], ["TopMetal1", 340.48, 1560.00],
    ["TopMetal1", 416.08, 501.60], ["TopMetal1", 416.08, 652.80], ["TopMetal1", 416.08, 804.00], ["TopMetal1", 416.08, 955.20],
    ["TopMetal1", 416.08, 1106.40], ["TopMetal1", 416.08, 1257.60], ["TopMetal1", 416.08, 1408.80], ["TopMetal1", 416.08, 1560.00],
    ["TopMetal1", 491.68, 501.60], ["TopMetal1", 491.68, 652.80], ["TopMetal1", 491.68, 804.00], ["TopMetal1", 491.68, 955.20],
    ["TopMetal1", 491.68, 1106.40], ["TopMetal1", 491.68, 1257.60], ["TopMetal1", 491.68, 1408.80], ["TopMetal1", 491.68, 1560.00],
    ["TopMetal1", 567.28, 48.00], ["TopMetal1", 567.28, 199.20], ["TopMetal1", 567.28, 350.40], ["TopMetal1", 567.28, 501.60],
    ["TopMetal1", 567.28, 652.80], ["TopMetal1", 567.28, 804.00], ["TopMetal1", 567.28, 955.20], ["TopMetal1", 567.28, 1106.40],
    ["TopMetal1", 567.28, 1257.60], ["TopMetal1", 567.28, 1408.80], ["TopMetal1", 567.28, 1560.00], ["TopMetal1", 642.88, 48.00],
    ["TopMetal1", 642.88, 199.20], ["TopMetal1", 642.88, 350.40], ["TopMetal1", 642.88, 501.60], ["TopMetal1", 642.88, 652.80],
    ["TopMetal1", 642.88, 804.00], ["TopMetal1", 642.88, 955.20], ["TopMetal1", 642.88, 1106.40], ["TopMetal1", 642.88, 1257.60],
    ["TopMetal1", 642.88, 1408.80], ["TopMetal1", 642.88, 1560.00], ["TopMetal1", 718.48, 48.00], ["TopMetal1", 718.48, 199.20],
    ["TopMetal1", 718.48, 350.40], ["TopMetal1", 718.48, 501.60], ["TopMetal1", 718.48, 652.80], ["TopMetal1", 718.48, 804.00],
    ["TopMetal1", 718.48, 955.20], ["TopMetal1", 718.48, 1106.40], ["TopMetal1", 718.48, 1257.60], ["TopMetal1", 718.48, 1408.80],
    ["TopMetal1", 718.48, 1560.00], ["TopMetal1", 794.08, 48.00], ["TopMetal1", 794.08, 199.20], ["TopMetal1", 794.08, 350.40],
    ["TopMetal1", 794.08, 501.60], ["TopMetal1", 794.08, 652.80], ["TopMetal1", 794.08, 804.00], ["TopMetal1", 794.08, 955.20],
    ["TopMetal1", 794.08, 1106.40], ["TopMetal1", 794.08, 1257.60], ["TopMetal1", 794.08, 1408.80], ["TopMetal1", 794.08, 1560.00],
    ["TopMetal1", 869.68, 48.00], ["TopMetal1", 869.68, 199.20], ["TopMetal1", 869.68, 350.40], ["TopMetal1", 869.68, 501.60],
    ["TopMetal1", 869.68, 652.80], ["TopMetal1", 869.68, 804.00], ["TopMetal1", 869.68, 955.20], ["TopMetal1", 869.68, 1106.40],
    ["TopMetal1", 869.68, 1257.60], ["TopMetal1", 869.68, 1408.80], ["TopMetal1", 869.68, 1560.00], ["TopMetal1", 945.28, 48.00],
    ["TopMetal1", 945.28, 199.20], ["TopMetal1", 945.28, 350.40], ["TopMetal1", 945.28, 501.60], ["TopMetal1", 945.28, 652.80],
    ["TopMetal1", 945.28, 804.00], ["TopMetal1", 945.28, 955.20], ["TopMetal1", 945.28, 1106.40], ["TopMetal1", 945.28, 1257.60],
    ["TopMetal1", 945.28, 1408.80], ["TopMetal1", 945.28, 1560.00], ["TopMetal1", 1020.88, 48.00], ["TopMetal1", 1020.88, 199.20],
    ["TopMetal1", 1020.88, 350.40], ["TopMetal1", 1020.88, 501.60], ["TopMetal1", 1020.88, 652.80], ["TopMetal1", 1020.88, 804.00],
    ["TopMetal1", 1020.88, 955.20], ["TopMetal1", 1020.88, 1106.40], ["TopMetal1", 1020.88, 1257.60], ["TopMetal1", 1020.88, 1408.80],
    ["TopMetal1", 1020.88, 1560.00], ["TopMetal1", 1096.48, 48.00], ["TopMetal1", 1096.48, 199.20], ["TopMetal1", 1096.48, 350.40],
    ["TopMetal1", 1096.48, 501.60], ["TopMetal1", 1096.48, 652.80], ["TopMetal1", 1096.48, 804.00], ["TopMetal1", 1096.48, 955.20],
    ["TopMetal1", 1096.48, 1106.40], ["TopMetal1", 1096.48, 1257.60], ["TopMetal1", 1096.48, 1408.80], ["TopMetal1", 1096.48, 1560.00],
    ["TopMetal1", 1172.08, 48.00], ["TopMetal1", 1172.08, 199.20], ["TopMetal1", 1172.08, 350.40], ["TopMetal1", 1172.08, 501.60],
    ["TopMetal1", 1172.08, 652.80], ["TopMetal1", 1172.08, 804.00], ["TopMetal1", 1172.08, 955.20], ["TopMetal1", 1172.08, 1106.40],
    ["TopMetal1", 1172.08, 1257.60], ["TopMetal1", 1172.08, 1408.80], ["TopMetal1", 1172.08, 1560.00], ["TopMetal1", 1247.68, 48.00],
    ["TopMetal1", 1247.68, 199.20], ["TopMetal1", 1247.68, 350.40], ["TopMetal1", 1247.68, 501.60], ["TopMetal1", 1247.68, 652.80],
    ["TopMetal1", 1247.68, 804.00], ["TopMetal1", 1247.68, 955.20], ["TopMetal1", 1247.68, 1106.40], ["TopMetal1", 1247.68, 1257.60],
    ["TopMetal1", 1247.68, 1408.80], ["TopMetal1", 1247.68, 1560.00], ["TopMetal1", 1323.28, 48.00], ["TopMetal1", 1323.28, 199.20],
    ["TopMetal1", 1323.28, 350.40], ["TopMetal1", 1323.28, 501.60], ["TopMetal1", 1323.28, 652.80], ["TopMetal1", 1323.28, 804.00],
    ["TopMetal1", 1323.28, 955.20], ["TopMetal1", 1323.28, 1106.40], ["TopMetal1", 1323.28, 1257.60], ["TopMetal1", 1323.28, 1408.80],
    ["TopMetal1", 1323.28, 1560.00], ["TopMetal1", 1398.88, 48.00], ["TopMetal1", 1398.88, 199.20], ["TopMetal1", 1398.88, 350.40],
    ["TopMetal1", 1398.88, 501.60], ["TopMetal1", 1398.88, 652.80], ["TopMetal1", 1398.88, 804.00], ["TopMetal1", 1398.88, 955.20],
    ["TopMetal1", 1398.88, 1106.40], ["TopMetal1", 1398.88, 1257.60], ["TopMetal1", 1398.88, 1408.80], ["TopMetal1", 1398.88, 1560.00],
    ["TopMetal1", 1474.48, 48.00], ["TopMetal1", 1474.48, 199.20], ["TopMetal1", 1474.48, 350.40], ["TopMetal1", 1474.48, 501.60],
    ["TopMetal1", 1474.48, 652.80], ["TopMetal1", 1474.48, 804.00], ["TopMetal1", 1474.48, 955.20], ["TopMetal1", 1474.48, 1106.40],
    ["TopMetal1", 1474.48, 1257.60], ["TopMetal1", 1474.48, 1408.80], ["TopMetal1", 1474.48, 1560.00], ["TopMetal1", 1550.08, 48.00],
    ["TopMetal1", 1550.08, 199.20], ["TopMetal1", 1550.08, 350.40], ["TopMetal1", 1550.08, 501.60], ["TopMetal1", 1550.08, 652.80],
    ["TopMetal1", 1550.08, 804.00], ["TopMetal1", 1550.08, 955.20], ["TopMetal1", 1550.08, 1106.40], ["TopMetal1", 1550.08, 1257.60],
    ["TopMetal1", 1550.08, 1408.80], ["TopMetal1", 1550.08, 1560.00], ["TopMetal1", 1625.68, 48.00], ["TopMetal1", 1625.68, 199.20],
    ["TopMetal1", 1625.68, 350.40], ["TopMetal1", 1625.68, 501.60], ["TopMetal1", 1625.68, 652.80], ["TopMetal1", 1625.68, 804.00],
    ["TopMetal1", 1625.68, 955.20], ["TopMetal1", 1625.68, 1106.40], ["TopMetal1", 1625.68, 1257.60], ["TopMetal1", 1625.68, 1408.80],
    ["TopMetal1", 1625.68, 1560.00], ["TopMetal1", 1701.28, 48.00], ["TopMetal1", 1701.28, 199.20], ["TopMetal1", 1701.28, 350.40],
    ["TopMetal1", 1701.28, 501.60], ["TopMetal1", 1701.28, 652.80], ["TopMetal1", 1701.28, 804.00], ["TopMetal1", 1701.28, 955.20],
    ["TopMetal1", 1701.28, 1106.40], ["TopMetal1", 1701.28, 1257.60], ["TopMetal1", 1701.28, 1408.80], ["TopMetal1", 1701.28, 1560.00],
    ["TopMetal1", 1776.88, 48.00], ["TopMetal1", 1776.88, 199.20], ["TopMetal1", 1776.88, 350.40], ["TopMetal1", 1776.88, 501.60],
    ["TopMetal1", 1776.88, 652.80], ["TopMetal1", 1776.88, 804.00], ["TopMetal1", 1776.88, 955.20], ["TopMetal1", 1776.88, 1106.40],
    ["TopMetal1", 1776.88, 1257.60], ["TopMetal1", 1776.88, 1408.80], ["TopMetal1", 1776.88, 1560.00], ["TopMetal1", 1852.48, 48.00],
    ["TopMetal1", 1852.48, 199.20], ["TopMetal1", 1852.48, 350.40], ["TopMetal1", 1852.48, 501.60], ["TopMetal1", 1852.48, 652.80],
    ["TopMetal1", 1852.48, 804.00], ["TopMetal1", 1852.48, 955.20], ["TopMetal1", 1852.48, 1106.40], ["TopMetal1", 1852.48, 1257.60],
    ["TopMetal1", 1852.48, 1408.80], ["TopMetal1", 1852.48, 1560.00], ["TopMetal1", 1928.08, 48.00], ["TopMetal1", 1928.08, 199.20],
    ["TopMetal1", 1928.08, 350.40], ["TopMetal1", 1928.08, 501.60], ["TopMetal1", 1928.08, 652.80], ["TopMetal1", 1928.08, 804.00],
    ["TopMetal1", 1928.08, 955.20], ["TopMetal1", 1928.08, 1106.40], ["TopMetal1", 1928.08, 1257.60], ["TopMetal1", 1928.08, 1408.80],
    ["TopMetal1", 1928.08, 1560.00], ["TopMetal1", 2003.68, 48.00], ["TopMetal1", 2003.68, 199.20], ["TopMetal1", 2003.68, 350.40],
    ["TopMetal1", 2003.68, 501.60], ["TopMetal1", 2003.68, 652.80], ["TopMetal1", 2003.68, 804.00], ["TopMetal1", 2003.68, 955.20],
    ["TopMetal1", 2003.68, 1106.40], ["TopMetal1", 2003.68, 1257.60], ["TopMetal1", 2003.68, 1408.80], ["TopMetal1", 2003.68, 1560.00],
    ["TopMetal1", 2079.28, 48.00], ["TopMetal1", 2079.28, 199.20], ["TopMetal1", 2079.28, 350.40], ["TopMetal1", 2079.28, 501.60],
    ["TopMetal1", 2079.28, 652.80], ["TopMetal1", 2079.28, 804.00], ["TopMetal1", 2079.28, 955.20], ["TopMetal1", 2079.28, 1106.40],
    ["TopMetal1", 2079.28, 1257.60], ["TopMetal1", 2079.28, 1408.80], ["TopMetal1", 2079.28, 1560.00], ["TopMetal1", 2154.88, 48.00],
    ["TopMetal1", 2154.88, 199.20], ["TopMetal1", 2154.88, 350.40], ["TopMetal1", 2154.88, 501.60], ["TopMetal1", 2154.88, 652.80],
    ["TopMetal1", 2154.88, 804.00], ["TopMetal1", 2154.88, 955.20], ["TopMetal1", 2154.88, 1106.40], ["TopMetal1", 2154.88, 1257.60],
    ["TopMetal1", 2154.88, 1408.80], ["TopMetal1", 2154.88, 1560.00], ["TopMetal1", 2230.48, 48.00], ["TopMetal1", 2230.48, 199.20],
    ["TopMetal1", 2230.48, 350.40], ["TopMetal1", 2230.48, 501.60], ["TopMetal1", 2230.48, 652.80], ["TopMetal1", 2230.48, 804.00],
    ["TopMetal1", 2230.48, 955.20], ["TopMetal1", 2230.48, 1106.40], ["TopMetal1", 2230.48, 1257.60], ["TopMetal1", 2230.48, 1408.80],
    ["TopMetal1", 2230.48, 1560.00], ["TopMetal1", 2306.08, 48.00], ["TopMetal1", 2306.08, 199.20], ["TopMetal1", 2306.08, 350.40],
    ["TopMetal1", 2306.08, 501.60], ["TopMetal1", 2306.08, 652.80], ["TopMetal1", 2306.08, 804.00], ["TopMetal1", 2306.08, 955.20],
    ["TopMetal1", 2306.08, 1106.40], ["TopMetal1", 2306.08, 1257.60], ["TopMetal1", 2306.08, 1408.80], ["TopMetal1", 2306.08, 1560.00],
    ["TopMetal1", 2381.68, 48.00], ["TopMetal1", 2381.68, 199.20], ["TopMetal1", 2381.68, 350.40], ["TopMetal1", 2381.68, 501.60],
    ["TopMetal1", 2381.68, 652.80], ["TopMetal1", 2381.68, 804.00], ["TopMetal1", 2381.68, 955.20], ["TopMetal1", 2381.68, 1106.40],
    ["TopMetal1", 2381.68, 1257.60], ["TopMetal1", 2381.68, 1408.80], ["TopMetal1", 2381.68, 1560.00],
]
