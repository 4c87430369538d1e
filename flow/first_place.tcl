# ============================================================================
# first_place.tcl : placement that the scan chains are ordered by
# ============================================================================

source flow/load.tcl
load_stage $build/scan.odb

global_placement -density $::env(PLACE_DENSITY) -skip_io

save_stage first_place
