# ============================================================================
# layout_hooks.tcl : router commands beyond OpenROAD's, as procs
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Latencies set on sink pins before the tree are built as skew and then
# removed, so that the planned offsets of the SRAMs and input registers come
# from the tree itself.
proc build_clock_tree {} {
    clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
        -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
        -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN) \
        -latency_as_skew
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Ends that meet the margin are left alone. The repair would otherwise pad
# them for coupling, which sign-off does not read, and the margin already
# holds the 3 ps kept for extraction.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# ----------------------------------------------------------------------------
# Timing graph
# ----------------------------------------------------------------------------
# Endpoint pins reached from the given ports
proc port_endpoints {ports} {
    return [get_fanout -from $ports -endpoints_only]
}
