# ============================================================================
# handoff_sdc.tcl : routed block's slack under one SDC, written plain
# ============================================================================
# Each SDC is read in a session of its own. Its helper refuses to replace an
# input delay that has a reference pin, so one session cannot read two.

set ::clock_tree_built 1
set corners {SS TT FF}
set top     $::env(DESIGN_NAME)
set build   $::env(BUILD)
set sdc     $::env(SDC_IN)

# ----------------------------------------------------------------------------
# Plain text
# ----------------------------------------------------------------------------
# Only SDC commands with literal values and object queries may stand in a
# written file. Names inside braces are left alone, since netlist names may
# hold a dollar sign (word_q[0]$_DFF_P_).
set commands {
    current_design create_clock create_generated_clock set_clock_groups
    set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
    set_load set_driving_cell set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_units
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers list
}

if {$::env(SDC_PLAIN)} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel

    set faults {}
    set count 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        incr count
        set bare $line
        while {[regsub -all {\{[^{}]*\}} $bare {N} bare]} {}
        set called [regexp -all -inline {\[\s*[^\s\]]+} $bare]
        if {[lindex [regexp -inline {\S+} $bare] 0] ni $commands} {
            lappend faults "not an SDC command: $line"
        } elseif {[regexp {[$;]|::} $bare]} {
            lappend faults "variable or script: $line"
        } else {
            foreach call $called {
                if {[string trim $call {[ }] ni $queries} {
                    lappend faults "command inside brackets: $line"
                    break
                }
            }
        }
    }
    if {$count == 0} {
        lappend faults "no commands"
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] { puts "handoff_sdc: $fault" }
        error "handoff_sdc: $sdc is not plain, [llength $faults] faults"
    }
    puts "handoff_sdc: $count plain commands in $sdc"
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(KIT_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $build/final.v
link_design $top

# The parasitics are read ahead of the SDC, as sign-off reads them. The port
# budgets name the register clock pin nearest the mean arrival, and with all
# three corners loaded that pin is chosen to suit each of them.
foreach corner $corners {
    read_spef -corner $corner $build/views/${top}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The libraries and the filler cells warn by the hundred above this line.
# Between the two markers, any warning is a constraint that was not applied.
puts "handoff_sdc: reading $sdc"
read_sdc $sdc
puts "handoff_sdc: read $sdc"

# The file is written here rather than in the router. In shift mode the
# router took a register behind a clock gate as reference pin, and this
# timer passes no rising edge through a gate whose test enable is held at 1,
# so the port budgets lost their clock. The pin chosen here sits on a leaf
# that both tools clock.
# The derates on the SRAM cells come out in an order that moves with the
# thread count, so they are sorted to give the same file on every run.
# write_sdc gives values in the library units and does not name them. The
# units line is added after current_design so that a reader whose libraries
# are in ns does not take the periods for ns.
if {[info exists ::env(SDC_WRITE)]} {
    write_sdc -no_timestamp $::env(SDC_WRITE)
    set channel [open $::env(SDC_WRITE)]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set derates [lsort [lsearch -all -inline -glob $lines "set_timing_derate *"]]
    set first [lsearch -glob $lines "set_timing_derate *"]
    if {$first >= 0} {
        set others [lsearch -all -inline -not -glob $lines "set_timing_derate *"]
        set lines [concat [lrange $others 0 [expr {$first - 1}]] $derates [lrange $others $first end]]
    }
    set design [lsearch -glob $lines "current_design *"]
    set lines [linsert $lines [expr {$design + 1}] "set_units -time ps -capacitance fF"]
    set channel [open $::env(SDC_WRITE) w]
    puts $channel [join $lines "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Port paths are reported apart, since a different reference pin moves only
# them and may leave the worst path as it was.
proc worst_slack {corner side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    if {![llength $ends]} { return "none" }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

set summary [open $::env(SDC_SLACK) w]
puts $summary [format "%-21s %12s" clock "period (ps)"]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [list [get_property $clock name] [get_property $clock period]]
}
foreach clock [lsort -index 0 $clocks] {
    puts $summary [format "%-21s %12.3f" {*}$clock]
}
puts $summary ""
puts $summary [format "%-8s %-12s %12s %12s" corner paths "setup (ps)" "hold (ps)"]
foreach corner $corners {
    foreach {paths filter} [list all {} "from inputs" [list -from [all_inputs -no_clocks]] "to outputs" [list -to [all_outputs]]] {
        puts $summary [format "%-8s %-12s %12s %12s" $corner $paths \
            [worst_slack $corner max {*}$filter] [worst_slack $corner min {*}$filter]]
    }
}
close $summary
