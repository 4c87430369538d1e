# ============================================================================
# check_constraints.tcl : the synthesized netlist against the constraints
# ============================================================================

source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
require_constrained constraints
