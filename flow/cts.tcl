# ============================================================================
# cts.tcl : clock trees, repair at both corners, legal placement
# ============================================================================

set corners {SS FF}
source flow/load.tcl
load_stage $build/placed.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of the registers
# ----------------------------------------------------------------------------
# The SRAMs hold their inputs for 50 ps, which the registers that launch the
# write data cannot give at FF on the same edge. Their clock pins are built
# SRAM_CLOCK_LEAD ahead of the registers, as skew inside the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "cts: [$inst getName] is not clocked from the clk port"
    }
    lappend sram_pins [get_pins [$inst getName]/clk]
}
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_pins

# ----------------------------------------------------------------------------
# Input registers ahead of the mean
# ----------------------------------------------------------------------------
# Data ports are timed from the mean register arrival with a minimum delay of
# zero, so a register that captures from a port must be clocked no later than
# the mean to meet hold. Such a register is built early only where its setup
# slack at placement leaves INPUT_CLOCK_SLACK for the lead and the tree.
estimate_parasitics -placement
set data_inputs [get_ports {coef_valid coef_data[*] coef_side[*] m_axis_tready s_axil_*}]
set input_clocks {}
foreach pin [port_endpoints $data_inputs] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    set inst [get_property $pin instance]
    if {[regexp {^ICG} [get_property $inst ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} continue
    if {[get_property $pin slack_max] < $::env(INPUT_CLOCK_SLACK)} continue
    dict set input_clocks [get_full_name $clock_pin] $clock_pin
}
set_clock_latency -$::env(INPUT_CLOCK_LEAD) [dict values $input_clocks]
puts "cts: [dict size $input_clocks] input registers built $::env(INPUT_CLOCK_LEAD) ps ahead"

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# Each gate moves to the centre of the flip-flops that it clocks, so that its
# branch starts inside its cluster.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
    incr gates
}
detailed_placement
puts "cts: $gates clock gates moved to their registers"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, above any layer that the
# trees are routed on. M5, at 19 ohm/um, stands for them.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

build_clock_tree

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
# Latency of registers and SRAMs
# ----------------------------------------------------------------------------
proc clock_arrivals {pattern clock} {
    set arrivals {}
    foreach pin [get_pins -hier $pattern] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} continue
        if {[regexp {^ICG} [get_property [get_property $pin instance] ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [lsort -real $arrivals]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ----------------------------------------------------------------------------
# axil_clk at the latency of clk
# ----------------------------------------------------------------------------
# The two clocks are one synchronous system, and the register bank's paths
# into the core carry 30 ps of hold uncertainty. The small axil_clk tree is
# delayed at its root until its registers' mean arrival meets that of clk.
set axil_net [[[$block findBTerm axil_clk] getNet] getName]
set core_mean [mean [clock_arrivals */CLK clk]]
set axil_mean [mean [clock_arrivals */CLK axil_clk]]
set delays 0
while {$core_mean - $axil_mean > $::env(AXIL_CLOCK_TOLERANCE)} {
    if {[incr delays] > 24} { error "cts: axil_clk stays [expr {$core_mean - $axil_mean}] ps early" }
    insert_buffer -net $axil_net -buffer_cell $::env(AXIL_DELAY_BUFFER) -buffer_name axil_delay -net_name axil_delay
    estimate_parasitics -placement
    set axil_mean [mean [clock_arrivals */CLK axil_clk]]
}
puts [format "cts: axil_clk delayed by %d buffers, mean %.1f ps against %.1f ps of clk" $delays $axil_mean $core_mean]

# ----------------------------------------------------------------------------
# Neighbouring leaves within the tree's skew limit
# ----------------------------------------------------------------------------
# Gated branches are balanced against the free ones coarsely, and a leaf
# with a planned offset can come out early by more than its plan. Where two
# leaves of clk within CLOCK_LEAF_DISTANCE differ by more than the tree's
# limit at SS, the earlier one gets a delay buffer before its driver, for up
# to three rounds. The specification's bar allows 15 ps more for routing
# (section 6.4).
proc leaf_means {} {
    set leaves {}
    foreach pin [get_pins -hier */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
        set inst [get_property $pin instance]
        if {[regexp {^ICG} [get_property $inst ref_name]]} continue
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} continue
        dict lappend leaves [get_full_name [get_property $driver instance]] [get_property $pin arrival_max_rise]
    }
    set means {}
    dict for {name arrivals} $leaves {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        dict set means $name [list [mean $arrivals] [dbu [$box xMin]] [dbu [$box yMin]]]
    }
    return $means
}

proc leaf_pairs_over {means limit distance} {
    set over {}
    set names [dict keys $means]
    foreach first $names {
        lassign [dict get $means $first] first_mean first_x first_y
        foreach second $names {
            if {[string compare $second $first] <= 0} continue
            lassign [dict get $means $second] second_mean second_x second_y
            if {abs($first_x - $second_x) + abs($first_y - $second_y) > $distance} continue
            if {abs($first_mean - $second_mean) <= $limit} continue
            lappend over [expr {$first_mean < $second_mean ? $first : $second}]
        }
    }
    return [lsort -unique $over]
}

set leaf_delays 0
for {set round 0} {$round < 3} {incr round} {
    set means [leaf_means]
    set early [leaf_pairs_over $means $::env(CTS_MAX_SKEW) $::env(CLOCK_LEAF_DISTANCE)]
    if {![llength $early]} break
    foreach name $early {
        set driver [[ord::get_db_block] findInst $name]
        set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction==input"] 0]
        if {[regexp {^ICG} [[$driver getMaster] getName]]} { set input [get_pins $name/CLK] }
        insert_buffer -buffer_cell $::env(CTS_LEAF_DELAY_BUFFER) -load_pins [list $input] \
            -buffer_name leaf_delay -net_name leaf_delay
        incr leaf_delays
    }
    estimate_parasitics -placement
}
set means [leaf_means]
puts [format "cts: %d leaf delay buffers, %d pairs of leaves still over %s ps" $leaf_delays \
    [llength [leaf_pairs_over $means $::env(CTS_MAX_SKEW) $::env(CLOCK_LEAF_DISTANCE)]] $::env(CTS_MAX_SKEW)]

set registers [clock_arrivals */CLK clk]
set srams [clock_arrivals */clk clk]
set register_mean [mean $registers]
puts [format "cts: registers of clk %.1f to %.1f ps at SS, mean %.1f; SRAMs %.1f to %.1f ps" \
    [lindex $registers 0] [lindex $registers end] $register_mean [lindex $srams 0] [lindex $srams end]]

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
source flow/scan_order.tcl
order_scan_chains $::env(SCAN_CHAINS) $::env(SPARE_PREFIX) $reports/scan_chains_tree.json
estimate_parasitics -placement
write_db $build/cts_tree.odb

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Hold misses at FF by kind of endpoint, before hold repair
report_hold_misses $reports/cts_hold_misses.txt $::env(CTS_HOLD_MARGIN)
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $reports/cts_hold_paths.txt
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $reports/cts_setup_paths.txt

repair_hold $::env(CTS_HOLD_MARGIN)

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
puts $report [format "SRAM clock pins: latency at SS against the mean register, %.1f ps" $register_mean]
foreach pin $sram_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "  %-40s %7.1f ps %7.1f ps" [get_full_name $pin] $arrival [expr {$arrival - $register_mean}]]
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
