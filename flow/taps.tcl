# ============================================================================
# taps.tcl : row cuts and well taps
# ============================================================================

set tap_master $::env(TAP_CELL)

# Rows in the narrow gaps between macro pairs hold no useful logic, and the
# grid builder patches their rails with a thin M9 stripe that breaks the
# spacing to the straps beside it. Such pieces are dropped as rows are cut.
cut_rows -endcap_master $tap_master -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(MIN_ROW_WIDTH)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set master [[ord::get_db] findMaster $tap_master]
set tap_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} { incr tap_count }
}
