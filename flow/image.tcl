# ============================================================================
# image.tcl : pictures of a layout stage
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The M8 and M9 straps would cover all below them.
set options {}
foreach layer $::env(IMAGE_HIDDEN) {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_OUT)
