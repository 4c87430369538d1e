# ============================================================================
# endpoint_report.tcl : every endpoint under a slack bar, with its startpoint
# ============================================================================
# Run in a session of its own for one corner and mode. ENDPOINT_STAGE names
# the saved stage: final (extracted wires of final_timing.tcl), or placed,
# cts or grt (estimated wires). ENDPOINT_SLACK is the bar in ps; the report
# lists setup at SS and hold at FF, one row an endpoint:
#   slack_ps  startpoint  endpoint  launch_clock  capture_clock

if {![info exists ::env(ENDPOINT_STAGE)] || $::env(ENDPOINT_STAGE) ne "placed"} {
    set ::clock_tree_built 1
}
source flow/load.tcl
set corner $corners
set mode   $::env(XSE_SDC_MODE)
set stage  $::env(ENDPOINT_STAGE)
set bar    $::env(ENDPOINT_SLACK)

switch -- $stage {
    final {
        read_db $build/final.odb
        set_wire_rates
        read_spef $build/views/${top}_$corner.spef
        read_sdc $::env(SDC_FILE)
    }
    placed { load_stage $build/placed.odb; estimate_parasitics -placement }
    cts    { load_stage $build/cts.odb; set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER); estimate_parasitics -placement }
    grt    { load_stage $build/grt.odb; set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER); estimate_parasitics -global_routing }
    default { error "endpoint_report: stage $stage is not final, placed, cts or grt" }
}
source flow/shift_clocks.tcl
set sinks [require_clocked_sinks endpoint_report]

set kind [expr {$corner eq "FF" ? "min" : "max"}]
set file $reports/endpoints_${stage}_${corner}_$mode.txt
set out [open $file w]
puts $out "# stage $stage, corner $corner, mode $mode, [expr {$kind eq "max" ? "setup" : "hold"}], slack under $bar ps, $sinks"
set count 0
foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200000 -endpoint_path_count 1 -slack_max $bar] {
    # The slack is in seconds.
    set start [get_full_name [$path_end startpoint]]
    set end   [get_full_name [$path_end pin]]
    set launch  [$path_end source_clk]
    set capture [$path_end target_clk]
    puts $out [format "%.1f %s %s %s %s" [expr {[$path_end slack] * 1e12}] $start $end \
        [expr {$launch eq "NULL" ? "none" : [get_name $launch]}] [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]]
    incr count
}
puts $out "# endpoints $count"
close $out
puts "endpoint_report: $count endpoints under $bar ps in $file"

# The worst paths in full, with the stages that limit them
report_checks -path_delay $kind -group_path_count 25 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $reports/endpoints_${stage}_${corner}_${mode}_paths.txt
