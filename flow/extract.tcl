# ===========================================================================
# extract.tcl - parasitics of the routed DEF, as sign-off extracts them
# ===========================================================================

# The routed DEF is read from the views, with the LEF's cut resistance, and
# extracted with the kit's rules at one nominal corner. The corners are the
# same SPEF with its capacitance unit scaled, as sign-off writes them, so
# that the Liberty views and sign-off read the same parasitics.
source $::env(FLOW_DIR)/lef_cuts.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
