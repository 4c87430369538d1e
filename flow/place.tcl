# ============================================================================
# place.tcl : timing-driven placement, repair, legal placement
# ============================================================================

source flow/load.tcl
source flow/spares.tcl
load_stage $build/stitched.odb
require_constrained place

# ----------------------------------------------------------------------------
# Global placement with timing and routes
# ----------------------------------------------------------------------------
# The pins are placed with the floorplan. -skip_io would turn the timing and
# routability aims off, and the read select then crowded the mouths of the
# south band's pin channels.
if {$::env(PLACE_PAD_MASTERS) ne ""} {
    set_placement_padding -masters [get_lib_cells $::env(PLACE_PAD_MASTERS)] -right $::env(PLACE_PAD_SITES)
}
set routability {}
if {$::env(PLACE_ROUTING_RESERVE)} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_layer_adjustments
}
if {$::env(PLACE_ROUTING_TARGET) ne ""} {
    lappend routability -routability_target_rc_metric $::env(PLACE_ROUTING_TARGET)
}
global_placement -timing_driven -routability_driven {*}$routability -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
insert_spare_groups

# The sign-off timer's DEF reader refuses a placement blockage that is both
# soft and partial. The partial ones (regions.tcl) serve global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. scan_en and the
# synchronized resets reach every flip-flop; a fan-out limit gives them
# buffer trees.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
require_supplies place
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage placed
write_verilog $build/placed.v
