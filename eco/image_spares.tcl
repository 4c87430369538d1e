# ============================================================================
# image_spares.tcl : picture of the spare cells taken by the ECO
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set channel [open $::env(IMAGE_TAKEN)]
set text [read $channel]
close $channel
regexp {"taken": \[([^\]]*)\]} $text -> list
set taken [regexp -all -inline {[A-Za-z0-9_]+} $list]
if {![llength $taken]} { error "image_spares: no taken cells in $::env(IMAGE_TAKEN)" }

# Taken cells and the new nets are marked; the area is their bounding box
# with 10 um round it.
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach name $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "image_spares: no instance $name" }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    select -type Inst -name $name -highlight 0
}
select -type Net -name eco15_* -highlight 1

set options {}
foreach layer $::env(IMAGE_HIDDEN) {
    lappend options -display_option [list Layers/$layer false]
}
set margin [ord::microns_to_dbu 10]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    ord::dbu_to_microns $value
}]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_OUT)
