# ============================================================================
# taps.tcl : row cuts and well taps
# ============================================================================

set tap_master $::env(TAP_CELL)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set master [[ord::get_db] findMaster $tap_master]
set tap_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} { incr tap_count }
}
