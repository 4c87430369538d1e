# ============================================================================
# views.tcl : hand-off views of one corner
# ============================================================================
# Run once for each corner (TIMING_CORNER), each in a session of its own: with
# several corners loaded, the fast model takes the slow clock-to-output.

set ::clock_tree_built 1
source flow/load.tcl
set corner $corners
set views  $build/views

# The parasitics come before the constraints, as sign-off reads them, so
# that the port budgets take their reference pin from the extracted tree.
read_db $build/final.odb
set_wire_rates
read_spef $views/${top}_$corner.spef
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/$top.lef
    write_verilog $views/$top.v
    write_sdc -no_timestamp $views/$top.sdc
}
