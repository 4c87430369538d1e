# ============================================================================
# path_report.tcl : worst paths of one corner and mode for the run record
# ============================================================================
# Run in a session of its own for each corner and mode, on the parasitics
# that final_timing.tcl extracted.

set ::clock_tree_built 1
source flow/load.tcl
set corner $corners
set mode   $::env(XSE_SDC_MODE)

read_db $build/final.odb
set_wire_rates
read_spef $build/views/${top}_$corner.spef
read_sdc $::env(SDC_FILE)
source flow/shift_clocks.tcl
set sinks [require_clocked_sinks path_report]

set out [open $::env(PATH_FILE) w]
puts $out "corner $corner, mode $mode, grade $::env(XSE_GRADE), extracted, propagated clocks, $sinks"
close $out

proc excerpt {title args} {
    set out [open $::env(PATH_FILE) a]
    puts $out "\n== $title"
    close $out
    report_checks {*}$args -fields {fanout} -digits 1 >> $::env(PATH_FILE)
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    excerpt "worst setup paths" -path_delay max -group_path_count 5 -endpoint_path_count 1
}
if {$corner eq "FF"} {
    excerpt "worst hold paths" -path_delay min -group_path_count 5 -endpoint_path_count 1
}

# ----------------------------------------------------------------------------
# Interfaces against their budgets
# ----------------------------------------------------------------------------
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set interfaces [list \
    "link inputs"        [list -from [get_ports {coef_valid coef_data[*] coef_side[*]}]] \
    "coef_ready"         [list -to [get_ports coef_ready]] \
    "stream outputs"     [list -to [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*]}]] \
    "m_axis_tready"      [list -from [get_ports m_axis_tready]] \
    "register inputs"    [list -from [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                                                 s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                                                 s_axil_rready}]] \
    "register outputs"   [list -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                                               s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]] \
    "irq"                [list -to [get_ports irq]]]
if {$corner ne "TT"} {
    foreach {name through} $interfaces {
        excerpt "$name, $kind" -path_delay $kind {*}$through
    }
}
