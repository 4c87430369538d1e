# ============================================================================
# image.tcl : picture of the placed layout
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD)/placed.def

# Cells and pins only: the M8 and M9 straps would cover the rows.
set options {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options runs/placed.png
