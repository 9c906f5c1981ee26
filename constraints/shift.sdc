# ===========================================================================
# shift.sdc - scan shift mode constraints of lag_top
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode. The three clock muxes select scan_clk, which bypasses the
# divider, and the synchronized resets and the SRAM enables are held off.
set_case_analysis 1 [get_ports test_mode]

# Shift mode. Scan flops take their scan input and the clock gates are
# open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# Forwarded clocks
# The forwarded clock ports carry scan_clk in this mode, so they stay clock
# outputs and need no output delay.
create_generated_clock -name clk_cfg_out -source [get_ports scan_clk] -combinational \
    [get_ports clk_cfg_out]

foreach index {0 1 2 3} {
    create_generated_clock -name clk_car_out$index -source [get_ports scan_clk] -combinational \
        [get_ports "clk_car_out\[$index\]"]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Design rules and derates
# ---------------------------------------------------------------------------

# Liberty limits
set_max_fanout     8      [current_design]
set_max_transition 2.507  [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set clock_inputs [get_ports {clk_core scan_clk}]
set data_inputs  [get_ports -filter "direction == input" {rst* s_axis_* m_axis_* s_axil_* car* test_mode scan_en scan_in*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Ports, scan_clk at the tester
# ---------------------------------------------------------------------------

set tester_in  [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* car* scan_in*}]
set tester_out [get_ports -filter "direction == output" {s_axis_* m_axis_* s_axil_* car* scan_out*}]
set scan_ref   [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_ref -max 10.0 $tester_in
set_input_delay  {*}$scan_ref -min 0.0  $tester_in
set_output_delay {*}$scan_ref -max 10.0 $tester_out
set_output_delay {*}$scan_ref -min 0.0  $tester_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set resets [get_ports {rst_n rst_core_n rst_cfg_n rst_car_n}]

# The resets are asynchronous and enter only the synchronizers of the clock
# generator. Bound them to half a core period and leave hold untimed.
set_max_delay 4.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
