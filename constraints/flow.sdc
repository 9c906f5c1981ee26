# ===========================================================================
# flow.sdc - layout constraints of lag_top, both modes at once
# ===========================================================================

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 8.333
set cfg_mux     [get_cells -filter "ref_name == sg13g2_mux2_2" u_clkgen.u_cfg_mux.*]
set car_mux     [get_cells -filter "ref_name == sg13g2_mux2_2" u_clkgen.u_car_mux.*]
set cfg_root    [get_pins -of_objects $cfg_mux -filter "direction == output"]
set car_root    [get_pins -of_objects $car_mux -filter "direction == output"]

if {[llength $cfg_root] != 1 || [llength $car_root] != 1} {
    error "flow.sdc: the cfg and car clock mux cells were not found"
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# clk_cfg
# Divided clock created on the cfg clock mux output, which drives its tree,
# and not on the divider register, where the tree builder fails.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_root
set_clock_uncertainty -setup 0.50 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg]

# clk_car
# Divided clock created on the car clock mux output, as for clk_cfg.
create_generated_clock -name clk_car -source [get_ports clk_core] -divide_by 4 $car_root
set_clock_uncertainty -setup 1.00 [get_clocks clk_car]
set_clock_uncertainty -hold  0.05 [get_clocks clk_car]

# Divided clocks through their dividers only
# Each divided clock comes only through its divider. The test input of its
# mux is open only in test mode, which sign-off's functional mode holds at
# 0, so clk_core is stopped there. Traced through both inputs, the divided
# clocks took their early latency through the scan delay cell, which gave
# every path that they launch or capture about 0.12 ns of false skew.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
    [get_pins -of_objects [concat $cfg_mux $car_mux] -filter "lib_pin_name == A1"]

# Forwarded clocks
create_generated_clock -name clk_cfg_out -source $cfg_root -master_clock clk_cfg \
    -combinational [get_ports clk_cfg_out]
set_clock_uncertainty -setup 0.50 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold  0.05 [get_clocks clk_cfg_out]

foreach index {0 1 2 3} {
    create_generated_clock -name clk_car_out$index -source $car_root -master_clock clk_car \
        -combinational [get_ports "clk_car_out\[$index\]"]
    set_clock_uncertainty -setup 1.00 [get_clocks clk_car_out$index]
    set_clock_uncertainty -hold  0.05 [get_clocks clk_car_out$index]
}

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

set scan_clocks [get_clocks scan_clk]

if {$tree_built} {
    # A clock created on a pin stops the others there, so scan_clk needs a
    # clock of its own on each divided clock mux to reach the cfg and car
    # registers for hold repair. Two clocks on one mux output stop the tree
    # builder, so these are added only once the tree is built.
    create_generated_clock -name scan_cfg -source [get_ports scan_clk] -master_clock scan_clk \
        -combinational -add $cfg_root
    create_generated_clock -name scan_car -source [get_ports scan_clk] -master_clock scan_clk \
        -combinational -add $car_root
    set_clock_uncertainty -setup 1.20 [get_clocks {scan_cfg scan_car}]
    set_clock_uncertainty -hold  0.05 [get_clocks {scan_cfg scan_car}]
    set scan_clocks [get_clocks {scan_clk scan_cfg scan_car}]

    set_propagated_clock [all_clocks]
}

# test_mode selects one family at every clock mux, so the two never meet.
set_clock_groups -logically_exclusive \
    -group [get_clocks {clk_core clk_cfg clk_car clk_cfg_out clk_car_out*}] \
    -group $scan_clocks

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

set core_ref [at_mean_arrival clk_core]
set scan_ref [at_mean_arrival scan_clk]

# ---------------------------------------------------------------------------
# Ethernet, clk_core
# ---------------------------------------------------------------------------

set ethernet_in  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set ethernet_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid s_axis_tready}]

set_input_delay  {*}$core_ref -max 3.7 $ethernet_in
set_input_delay  {*}$core_ref -min 0.0 $ethernet_in
set_output_delay {*}$core_ref -max 3.7 $ethernet_out
set_output_delay {*}$core_ref -min 0.0 $ethernet_out

# ---------------------------------------------------------------------------
# Registers, clk_cfg as forwarded on clk_cfg_out
# ---------------------------------------------------------------------------

set axil_in  [get_ports -filter "direction == input"  s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]

set_input_delay  -clock clk_cfg_out -max 8.3 $axil_in
set_input_delay  -clock clk_cfg_out -min 0.0 $axil_in
set_output_delay -clock clk_cfg_out -max 8.3 $axil_out
set_output_delay -clock clk_cfg_out -min 0.0 $axil_out

# ---------------------------------------------------------------------------
# Carriers, each against its own forwarded clk_car
# ---------------------------------------------------------------------------

foreach index {0 1 2 3} {
    set carrier_in  [get_ports -filter "direction == input"  car${index}_*]
    set carrier_out [get_ports -filter "direction == output" car${index}_*]

    set_input_delay  -clock clk_car_out$index -max 15.0 $carrier_in
    set_input_delay  -clock clk_car_out$index -min 0.0  $carrier_in
    set_output_delay -clock clk_car_out$index -max 15.0 $carrier_out
    set_output_delay -clock clk_car_out$index -min 0.0  $carrier_out
}

# ---------------------------------------------------------------------------
# Scan ports, clk_core
# ---------------------------------------------------------------------------

# scan_en is held at 0 in the functional mode and changes only in shift, so
# it is timed against scan_clk alone (below). Its buffer tree is built by
# the scan stitch and kept out of repair.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

set_input_delay  {*}$core_ref -max 4.0 $scan_in
set_input_delay  {*}$core_ref -min 0.0 $scan_in
set_output_delay {*}$core_ref -max 4.0 $scan_out
set_output_delay {*}$core_ref -min 0.0 $scan_out

# ---------------------------------------------------------------------------
# All data ports, scan_clk at the tester
# ---------------------------------------------------------------------------

set tester_in  [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* car* scan_in* scan_en}]
set tester_out [get_ports -filter "direction == output" {s_axis_* m_axis_* s_axil_* car* scan_out*}]

set_input_delay  {*}$scan_ref -max 10.0 -add_delay $tester_in
set_input_delay  {*}$scan_ref -min 0.0  -add_delay $tester_in
set_output_delay {*}$scan_ref -max 10.0 -add_delay $tester_out
set_output_delay {*}$scan_ref -min 0.0  -add_delay $tester_out

# ---------------------------------------------------------------------------
# Resets and test_mode
# ---------------------------------------------------------------------------

set resets [get_ports {rst_n rst_core_n rst_cfg_n rst_car_n}]

# The resets are asynchronous and enter only the synchronizers of the clock
# generator. Bound them to half a core period and leave hold untimed.
set_max_delay 4.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# test_mode is a strap that changes only with the clocks stopped. Sign-off
# times each of its values as a mode of its own.
set_false_path -from [get_ports test_mode]
