# ============================================================================
# read_sdc.tcl : a written SDC read into the routed block
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

read_db $build/final.odb
set_wire_rates
read_spef $build/views/${top}_$corners.spef
read_sdc $::env(SDC_IN)
report_clock_properties
report_worst_slack -max
report_worst_slack -min
