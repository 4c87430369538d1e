# ============================================================================
# eco_hold.tcl : hold repair on the routed database, extracted wires
# ============================================================================
# Hold at FF is judged on global-route estimates until here, and the clock
# arrivals and short pin wires extract a few ps worse than estimated. This
# stage times the routed wires at FF, pads the ends under the margin, and
# routes the new cells without moving the others. FF is loaded alone: with SS
# beside it the port budgets' clock arrivals mixed the corners and hold read
# 3 ps better than sign-off's one-corner timing. Setup at SS is judged after
# the stage, on the final extraction.

set corners {FF}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/routed.odb
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_layer_adjustments

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The constraints are read again on the extracted tree, so that the port
# budgets take the reference pin that sign-off takes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_sdc $::env(SDC_FILE)

proc worst {kind} {
    set least 1e9
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set least [expr {min($least, [get_property $path slack])}]
    }
    return $least
}

set report [open $reports/eco_hold.txt w]
puts $report [format "%-34s %8.1f ps" "hold slack before, FF" [worst min]]
puts $report [format "%-34s %8.1f ps" "setup slack before, FF" [worst max]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN)

# New and resized cells are the only ones that move, and the nets on their
# pins lose their wires to be routed again.
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
puts $report [format "%-34s %8d" "cells added or resized" [llength $changed]]
puts $report [format "%-34s %8d" "nets routed again" [dict size $nets]]

# ----------------------------------------------------------------------------
# Routes and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT)
filler_placement $::env(FILL_CELLS)
global_connect
require_supplies eco
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
puts $report [format "%-34s %8.1f ps" "hold slack after, FF" [worst min]]
puts $report [format "%-34s %8.1f ps" "setup slack after, FF" [worst max]]
close $report

set wiring_faults [check_wiring]
set report [open $reports/route.txt a]
puts $report [format "%-28s %8d" "wiring faults after ECO" $wiring_faults]
close $report

save_stage final
write_verilog $build/final.v
