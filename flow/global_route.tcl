# ============================================================================
# global_route.tcl : global routes, congestion, repair on routed estimates
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build/cts.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M1 holds the cell pins and rails only, so signals start on M2. Clock nets
# above the leaves start on M4, as on the platform.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_layer_adjustments

# ----------------------------------------------------------------------------
# First routes
# ----------------------------------------------------------------------------
# The router writes a congestion report only where some gcell is over, so
# an older report must not stand in for a clean route.
file delete -force $reports/congestion_first.rpt $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_first.rpt \
    -guide_file $build/grt_first.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)

# Slack beyond POWER_SETUP_MARGIN is given back for power: smaller cells and
# slower threshold flavours where paths allow.
if {$::env(POWER_SETUP_MARGIN) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN)
}
report_hold_misses $reports/grt_hold_misses.txt $::env(GRT_HOLD_MARGIN)
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/grt_hold_paths.txt
repair_hold $::env(GRT_HOLD_MARGIN)

# Hold buffers on long nets can break the slew limit after the last design
# repair, so it runs once more with some of the limit in hand. Its sizing can
# speed up short paths again, so hold is repaired once more after it.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
repair_hold $::env(GRT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# The last routes are made afresh, so that the router's closing report covers
# every net; the flow stops before detailed routing on any overflow in it.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $build/grt.guide

save_stage grt
