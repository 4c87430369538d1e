# ============================================================================
# views.tcl : hand-off views of one corner
# ============================================================================
# Run once for each corner (TIMING_CORNER), each in a session of its own: with
# several corners loaded, the fast model takes the slow clock-to-output.

set ::clock_tree_built 1
source flow/load.tcl
set corner $corners
set views  $build/views

read_db $build/final.odb
read_sdc $::env(VIEW_SDC)
set_wire_rates
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/$top.lef
    write_verilog $views/$top.v
    write_sdc -no_timestamp $views/$top.sdc
}
