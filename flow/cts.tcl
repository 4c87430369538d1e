# ============================================================================
# cts.tcl : clock trees, repair at both corners, legal placement
# ============================================================================

set corners {SS FF}
source flow/load.tcl
load_stage $build/placed.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers. They are taken off before the tree is built and
# hung on the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "cts: [$inst getName] is not clocked from the clk port"
    }
    $iterm disconnect
    lappend sram_pins $iterm
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, above any layer that the
# trees are routed on. M5, at 19 ohm/um, stands for them.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN)

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin. It is fed one
# level above the nearest leaf buffer of clk, from the net that feeds that
# leaf's driver, because the SRAMs fed at the leaf level came out 30 to 60 ps
# later than the registers: their buffer and its long feed add about a stage.
# Only leaves reached from the port through tree buffers count, so no clock
# gate lies ahead of an SRAM.
proc is_register {master} {
    return [regexp {^(SDFH|DFF|ASYNC_DFF)} [$master getName]]
}

set leaf_inputs {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { set driver $inst }
        if {![$iterm isInputSignal]} continue
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        } elseif {[is_register [$inst getMaster]]} {
            incr registers
        }
    }
    if {$registers && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend leaf_inputs [$driver findITerm A]
    }
}
if {![llength $leaf_inputs]} { error "cts: no leaf buffer of clk found" }

set hung {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf_input $leaf_inputs {
        lassign [$leaf_input getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best [$leaf_input getNet]
            set best_distance $distance
        }
    }
    set driver [[$best getFirstOutput] getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set best [[$driver findITerm A] getNet]
    }
    $iterm connect $best
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list $name/clk] \
        -location [list [dbu $pin_x] [dbu $pin_y]] -buffer_name sram_clock -net_name sram_clock
    lappend hung [list $name [$best getName] [dbu $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# takes from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Hold misses at FF by kind of endpoint, before hold repair
set kinds {}
set paths [find_timing_paths -path_delay min -corner FF -slack_max $::env(CTS_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[regexp {u_macro/} $pin]} {
        set kind sram
    } else {
        set kind [lindex [split $pin /] end]
    }
    dict incr kinds $kind
}
set report [open $reports/cts_hold_misses.txt w]
dict for {kind count} $kinds { puts $report [format "%-10s %6d" $kind $count] }
close $report

repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
require_supplies cts

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $reports/cts_clocks.txt w]
puts $report "SRAM clock pins: feeding net, distance to its leaf buffer, latency at SS"
foreach entry $hung {
    lassign $entry name net distance
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    puts $report [format "  %-40s %-26s %6.1f um %7.1f ps" $name $net $distance $arrival]
}
close $report
foreach corner $corners {
    report_clock_skew -corner $corner -digits 1 >> $reports/cts_clocks.txt
    report_clock_latency -corner $corner -digits 1 >> $reports/cts_clocks.txt
}
report_cts -out_file $reports/cts_tree.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage cts
