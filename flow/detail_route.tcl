# ============================================================================
# detail_route.tcl : fill, detailed routes, antenna check
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/grt.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_layer_adjustments

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled before routing, so that the router sees the decap
# cells' metal rather than having them placed against finished wires.
filler_placement $::env(FILL_CELLS)
global_connect
require_supplies route
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the check finds nothing
# by construction. It runs to show that the rules are absent, not met.
set antenna_count [check_antennas -report_file $reports/antenna.txt]

set wiring_faults [check_wiring]

set report [open $reports/route.txt w]
puts $report [format "%-28s %8d" "antenna violations" $antenna_count]
puts $report [format "%-28s %8d" "wiring faults" $wiring_faults]
close $report

save_stage routed
