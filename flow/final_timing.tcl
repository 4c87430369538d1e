# ============================================================================
# final_timing.tcl : extraction and routed timing of one corner
# ============================================================================
# Run once for each corner (TIMING_CORNER), in a session of its own, as
# sign-off times them.

set ::clock_tree_built 1
source flow/load.tcl
set corner $corners
set views  $build/views
file mkdir $views

# The constraints are read after the parasitics, as sign-off reads them, so
# that the port budgets take their reference pin from the extracted tree.
read_db $build/final.odb
set_wire_rates

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
read_sdc $::env(SDC_FILE)

set summary [open $reports/final_timing_$corner.txt w]
puts $summary [format "%-26s %s" "corner" "$corner, extracted, propagated clocks, mode $::env(XSE_SDC_MODE)"]
puts $summary [format "%-26s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-26s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-26s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
puts $summary [format "%-26s %10.1f ps" "total negative hold slack" [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths_$corner.txt
report_clock_skew -digits 1 > $reports/final_clocks_$corner.txt
report_clock_latency -digits 1 >> $reports/final_clocks_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.txt

# ----------------------------------------------------------------------------
# Latency at the sinks
# ----------------------------------------------------------------------------
# Register and SRAM clock pins only: the clock gates are built to be reached
# early, and would count as skew in the reports above.
set sinks {}
set slews {}
foreach pin [concat [get_pins -hier */CLK] [get_pins -hier */clk]] {
    if {[regexp {^ICG} [get_property [get_property $pin instance] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend sinks [get_full_name $clocks] [get_property $pin arrival_max_rise]
    dict lappend slews [get_full_name $clocks] [get_property $pin slew_max]
}
set report [open $reports/final_sinks_$corner.txt w]
puts $report [format "%-10s %8s %10s %10s %10s %10s" clock pins earliest latest skew "max slew"]
dict for {clock arrivals} $sinks {
    set sorted [lsort -real $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set slew [lindex [lsort -real [dict get $slews $clock]] end]
    puts $report [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $sorted] $earliest $latest \
        [expr {$latest - $earliest}] $slew]
}
close $report
