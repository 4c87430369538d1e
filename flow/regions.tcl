# ============================================================================
# regions.tcl : capture registers of the data pairs in their own channels
# ============================================================================
# Each data pair's 256 capture registers belong in the pair's pin channel,
# beside the read ports (specification section 9). Left free, the placer drew
# the outer pairs' registers up to 70 um towards the read select between the
# inner pairs, so that their read data crossed the inner macros on M6 and
# global routing overflowed at those macros' pin edges (run record r18). An
# inclusive region keeps each pair's registers between its two macros, from
# the lower end of the read ports to CAPTURE_REGION_TOP above the band; other
# cells may still stand in it.

proc capture_region {pair half bank} {
    lassign $pair name west east
    set block [ord::get_db_block]
    set halo [um $::env(MACRO_HALO)]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x0 [expr {[$west_box xMax] + $halo}]
    set x1 [expr {[$east_box xMin] - $halo}]
    # Read ports lie in the 37 um of the pin edge nearest the logic band.
    set band_top [$west_box yMax]
    set y0 [expr {$band_top - [um $::env(CAPTURE_REGION_DEPTH)]}]
    set y1 [expr {$band_top + [um $::env(CAPTURE_REGION_TOP)]}]
    set region [odb::dbRegion_create $block capture_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region capture_$name]
    # Names are compared without the escapes that the netlist's brackets carry.
    set pattern "^u_buffers\\.g_half\\\[$half\\\]\\.g_bank\\\[$bank\\\]\\.data_q"
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count != 256} {
        error "regions: $count capture registers found for $name, 256 expected"
    }
    puts [format "regions: %s holds %d capture registers in %.2f,%.2f - %.2f,%.2f um" $name $count \
        [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

foreach pair $south_pairs {
    regexp {data_h(\d)_b(\d)} [lindex $pair 0] -> half bank
    capture_region $pair $half $bank
}
if {[llength $moved_pairs]} {
    error "regions: a data pair in the north band has no capture region"
}

# ----------------------------------------------------------------------------
# Read select above the inner pairs
# ----------------------------------------------------------------------------
# The read select of the four pairs gathers above the two inner pairs. Packed
# into the band's first rows there, its wires spilled over the inner macros
# on M6, the only free horizontal layer above a macro. A soft blockage keeps
# placement out of the rows above the two inner pairs' inner macros, up to
# SELECT_KEEPOUT_HEIGHT above the band, so that the select stands higher in
# the band with its wires; the channel mouths stay free for the capture
# registers, and buffers of the repairs may still go there.
proc select_keepout {west_pair east_pair} {
    set x0 [[[lindex $west_pair 2] getBBox] xMin]
    set x1 [[[lindex $east_pair 1] getBBox] xMax]
    set y0 [[[lindex $west_pair 2] getBBox] yMax]
    set y1 [expr {$y0 + [um $::env(SELECT_KEEPOUT_HEIGHT)]}]
    set keepout [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $keepout setSoft
    puts [format "regions: soft blockage over the read select rows %.2f,%.2f - %.2f,%.2f um" \
        [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]

    # With the first rows free the select packed against the blockage's upper
    # edge, and global routing overflowed there; the rows above it are filled
    # to SELECT_SPREAD_DENSITY at most.
    set y2 [expr {$y1 + [um $::env(SELECT_KEEPOUT_HEIGHT)]}]
    set spread [odb::dbBlockage_create [ord::get_db_block] $x0 $y1 $x1 $y2]
    $spread setSoft
    $spread setMaxDensity $::env(SELECT_SPREAD_DENSITY)
    puts [format "regions: rows %.2f - %.2f um above it filled to %s%% at most" \
        [dbu $y1] [dbu $y2] $::env(SELECT_SPREAD_DENSITY)]
}

if {[llength $south_pairs] != 4} {
    error "regions: [llength $south_pairs] data pairs in the south band, 4 expected"
}
select_keepout [lindex $south_pairs 1] [lindex $south_pairs 2]
