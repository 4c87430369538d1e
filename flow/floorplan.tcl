# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and power grid
# ============================================================================

source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
set_wire_rates
require_constrained floorplan

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]

# The outline was fixed at RTL freeze from the cell area measured then, so a
# later netlist of another size keeps it.
if {[info exists ::env(FROZEN_CELL_AREA)] && $::env(FROZEN_CELL_AREA) ne ""} {
    set cell_area $::env(FROZEN_CELL_AREA)
}

# Upright outline: width:height = ASPECT_WIDTH:ASPECT_HEIGHT.
set utilization $::env(CORE_UTILIZATION)
set core_area   [expr {($macro_area + $cell_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $::env(ASPECT_WIDTH) / $::env(ASPECT_HEIGHT))}]
set core_height [expr {$core_area / $core_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros, pins, taps, grid
# ----------------------------------------------------------------------------
source flow/macros.tcl
source flow/regions.tcl
source flow/pins.tcl
source flow/taps.tcl
source flow/power.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $reports/floorplan.txt w]
proc line {channel label value unit} {
    set text [format "%-34s %10.2f %s" $label $value $unit]
    puts $channel $text
    puts $text
}
line $report "standard-cell area"              $cell_area        um2
line $report "macro area"                      $macro_area       um2
line $report "planned utilization"             [expr {100 * $utilization}] %
line $report "core area"                       [expr {$core_width * $core_height}] um2
line $report "core width"                      $core_width       um
line $report "core height"                     $core_height      um
line $report "die width"                       $die_width        um
line $report "die height"                      $die_height       um
line $report "logic band height"               $logic_band       um
line $report "south band need"                 $south_need       um
line $report "south band margin"               [expr {$core_width - $south_need}] um
line $report "north band need"                 $north_need       um
line $report "north band margin"               [expr {$core_width - $north_need}] um
line $report "pin corridor width"              $corridor_width   um
line $report "data pairs in north band"        [llength $moved_pairs] ""
line $report "tap cells"                       $tap_count        ""
close $report

set figures [open $reports/floorplan.json w]
puts $figures [format {{"core_width_um": %.3f, "core_height_um": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "cell_area_um2": %.3f, "macro_area_um2": %.3f, "utilization": %.3f, "south_need_um": %.3f, "north_need_um": %.3f, "corridor_um": %.3f, "corridor_llx_um": %.3f, "corridor_urx_um": %.3f, "logic_band_lly_um": %.3f, "logic_band_ury_um": %.3f, "moved_pairs": %d}} \
    $core_width $core_height $die_width $die_height $cell_area $macro_area $utilization $south_need $north_need \
    $corridor_width $corridor_llx $corridor_urx $logic_lly $logic_ury [llength $moved_pairs]]
close $figures

save_stage floorplan
