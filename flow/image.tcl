# ===========================================================================
# image.tcl - picture of a layout stage
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Supply straps hide the cells at this scale, so they are left out.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
