# ============================================================================
# image_region.tcl : picture of the ECO's changed region
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Wires and straps would hide the cells, which the selection marks.
set options {}
foreach layer $::env(IMAGE_HIDDEN) {
    lappend options -display_option [list Layers/$layer false]
}
select -type Inst -name $::env(IMAGE_SELECT) -highlight 0
save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_OUT)
