# ===========================================================================
# synth.tcl - gatesyn script, RTL to gate netlist
# ===========================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set threads   $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The kit's cells come first because the first Liberty sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Wires from the technology LEF, not the library's wire load model
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Design and rules
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_FILES)

# Registers keep their names, polarity and count, so that the sign-off
# comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as modules for the area report; logic is still optimised
# across their borders.
set_keep_hierarchy -all -across -min_size 1000

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Four builds from different seeds, of which the best by the estimate is
# kept. This gave 32,314 cells against 33,383 from one build, in under two
# minutes.
synthesize -effort high -tries 4 -provable -stages $out_dir/stages

report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells_by_module.rpt
report_cell_usage -flat         > $out_dir/cells_flat.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_self_check               > $out_dir/self_check.rpt
report_memories                 > $out_dir/memories.rpt

write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
