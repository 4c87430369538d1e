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
# Each sink also goes into a table with its leaf net and the place of the
# leaf's driver, which the own clock check reads.
set sinks {}
set slews {}
set block [ord::get_db_block]
set table [open $reports/final_clock_sinks_$corner.txt w]
puts $table [format "%-60s %-9s %-6s %-40s %9s %9s %9s" pin clock kind leaf x y arrival]
foreach pin [concat [get_pins -hier */CLK] [get_pins -hier */clk]] {
    set cell [get_property $pin instance]
    if {[regexp {^ICG} [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name $clocks]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend sinks $clock $arrival
    dict lappend slews $clock [get_property $pin slew_max]

    set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lassign [list 0 0] x y
    } else {
        lassign [[$driver getInst] getLocation] x y
    }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "reg"}]
    puts $table [format "%-60s %-9s %-6s %-40s %9.3f %9.3f %9.1f" [get_full_name $pin] $clock $kind \
        [$net getName] [dbu $x] [dbu $y] $arrival]
}
close $table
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
