# Radio-link aggregation engine: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode; uncertainty is [hold, setup], setup at 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg*"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_car*"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ethernet, west: the switch MAC abuts
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# AXI4-Lite, north
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# Carriers 0 to 3, east: framers across the die, timed against clk_car at the port
[[timing.port]]
name = ["car0_*", "car1_*", "car2_*", "car3_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
against = "pin"

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_tx_bits_per_car_cycle"
min = 128

[[goal]]
figure = "bench_rx_bits_per_car_cycle"
min = 128

# Outline fixed at RTL freeze: 1.5:1 at 52% utilization of the core less the
# keep-out, core 2,435.04 x 1,621.62 um with 10 um margins (die 4.037e6 um2)
[[goal]]
figure = "die_area_um2"
min = 3990000
max = 4040000
