# ============================================================================
# image_clock.tcl : picture of the clock trees
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires are hidden, so that the tree's nets and buffers stand out,
# the leaf nets in a colour of their own.
set options {}
foreach layer $::env(IMAGE_HIDDEN) {
    lappend options -display_option [list Layers/$layer false]
}
select -type Net -name $::env(IMAGE_LEAVES) -highlight 2
select -type Net -name $::env(IMAGE_TRUNK) -highlight 0
select -type Inst -name $::env(IMAGE_CELLS) -highlight 1

# Without a window the picture needs its area given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_OUT)
