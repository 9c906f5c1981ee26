# ===========================================================================
# pdn.tcl - supply grid of cells and macros
# ===========================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Cell grid
# ---------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; the chip lands its TopMetal2
# straps on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
# A Metal5 strap lies on a rail of its own net. Over a rail of the other
# net it would block every via stack from that rail to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
    -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
# The VDD and VSS straps of TopMetal1 go in pairs, so that the short rows
# between the west macros and the core edge get both nets.
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
    -spacing $::env(STRAP_TM1_SPACING) -pitch $::env(STRAP_TM1_PITCH) \
    -offset $::env(STRAP_TM1_OFFSET)

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# Metal5 straps across each SRAM's upright Metal4 supply pins, close enough
# that the short VDD! pins along the pin edge are crossed too.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $::env(MACRO_HALO) \
    -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_M5_WIDTH) \
    -pitch $::env(MACRO_M5_PITCH) -offset [expr {$::env(MACRO_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage
