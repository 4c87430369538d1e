# ============================================================================
# report_timing.tcl : placed timing at the slow corner
# ============================================================================

source flow/load.tcl
load_stage $build/placed.odb
estimate_parasitics -placement

set summary [open $reports/placed_timing.txt w]
puts $summary [format "%-26s %s" "corner"       "SS 0.63 V 100 C, 5% OCV, ideal clocks with uncertainty"]
puts $summary [format "%-26s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-26s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-26s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] { incr failing }
puts $summary [format "%-26s %10d" "failing setup endpoints" $failing]
close $summary

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 1 \
    -fields {fanout cap slew input_pins} > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
