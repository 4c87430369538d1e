# ============================================================================
# counter_overflow.tcl : release 1.5 metal-only ECO on the 1.4 layout
# ============================================================================
# The counter flags are built from the 1.4 spare cells alone. No cell is
# added, removed, moved or resized: spare pins leave their tie nets and join
# the nets of the plan that eco/find_nets.py wrote, and only the nets that
# gain or lose a pin are routed again.

set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set base $::env(ECO_BASE)
load_stage $base/final.odb
set db    [ord::get_db]
set block [ord::get_db_block]
source $reports/eco_plan.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_layer_adjustments

set net_prefix eco15_
set spare_prefix $::env(SPARE_PREFIX)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc extract_both {file} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $file
    foreach corner $::corners {
        read_spef -corner $corner $file
    }
}

proc worst {kind corner {through {}}} {
    set options [list -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {$through ne ""} { lappend options -through $through }
    set least 1e9
    foreach path [find_timing_paths {*}$options] {
        set least [expr {min($least, [get_property $path slack])}]
    }
    return $least
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "counter_overflow: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "counter_overflow: no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "counter_overflow: [$inst getName] has no pin $pin" }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place of a net's driver: its instance or its port
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "counter_overflow: net [$net getName] has no driver"
}

set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# ----------------------------------------------------------------------------
# Timing of 1.4
# ----------------------------------------------------------------------------
extract_both $build/eco_start.spef
set report [open $reports/counter_overflow.txt w]
puts $report [format "%-46s %8.1f ps" "setup slack of 1.4, SS" [worst max SS]]
puts $report [format "%-46s %8.1f ps" "hold slack of 1.4, FF" [worst min FF]]

set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while its output drives nothing. Its kind is the master's
# name up to the drive strength.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(g\[0-9\]+)_" $name -> group]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*)x} $master -> kind]} continue
    if {$kind in {TIELO TIEHI}} continue
    set output [expr {$kind eq "SDFH" ? "QN" : "Y"}]
    if {[pin_net $inst $output] ne "NULL"} continue
    dict lappend free $kind [list $inst $group]
}
set spare_count 0
dict for {kind entries} $free { incr spare_count [llength $entries] }
puts $report [format "%-46s %8d" "free spare cells before" $spare_count]

set taken {}
set tie_nets {}
proc take_spare {kind point purpose} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
        error "counter_overflow: no free spare $kind left for $purpose"
    }
    set best -1
    set best_distance 1e18
    set index 0
    foreach entry [dict get $::free $kind] {
        set length [distance [centre [lindex $entry 0]] $point]
        if {$length < $best_distance} {
            set best $index
            set best_distance $length
        }
        incr index
    }
    set entry [lindex [dict get $::free $kind] $best]
    dict set ::free $kind [lreplace [dict get $::free $kind] $best $best]
    lassign $entry inst group
    $inst setDoNotTouch 0
    foreach side {lo hi} {
        set net [[ord::get_db_block] findNet $::spare_prefix${group}_$side]
        if {$net eq "NULL"} { error "counter_overflow: group $group has no tie net $side" }
        $net setDoNotTouch 0
        dict set ::tie_nets [$net getName] $net
    }
    lappend ::taken [list $inst $group $kind $purpose $best_distance]
    return $inst
}

# A spare input leaves its tie net for a functional one.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "counter_overflow: [$inst getName] has no pin $pin" }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Flag flip-flops
# ----------------------------------------------------------------------------
# Each takes the free spare flip-flop nearest to its counter's registers.
set flop_of {}
set flop_point {}
foreach entry $eco_flops {
    lassign $entry index name register d_gate anchors
    set points {}
    foreach anchor $anchors {
        lappend points [centre [find_inst $anchor]]
    }
    set point [mean $points]
    set inst [take_spare SDFH $point "$name overflow flag"]
    set net [odb::dbNet_create $block ${net_prefix}flag${index}_n]
    join_pin $inst QN $net
    dict set flop_of $index $inst
    dict set flop_point $index [centre $inst]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# A gate of a counter serves that counter's flag, and a read gate the read
# data register. Of several nets with the function, the one whose driver is
# nearest is taken, and the gate goes to the free spare nearest to the mean of
# its sources and the flip-flop it serves.
set read_register [find_inst [lindex $eco_read 0]]
set output_of {}
set gate_place {}
foreach entry $eco_gates {
    lassign $entry name kind counter pins
    set home [expr {$counter eq "read" ? [centre $read_register] : [dict get $flop_point $counter]}]
    set points [list $home]
    set sources {}
    foreach pin_entry $pins {
        lassign $pin_entry pin source value
        switch $source {
            nets {
                set best ""
                set best_distance 1e18
                foreach candidate $value {
                    set net [find_net $candidate]
                    set length [distance [driver_place $net] $home]
                    if {$length < $best_distance} {
                        set best $net
                        set best_distance $length
                    }
                }
                lappend points [driver_place $best]
                lappend sources $pin $best
            }
            gate {
                lappend points [dict get $gate_place $value]
                lappend sources $pin [dict get $output_of $value]
            }
            flop {
                lappend points [dict get $flop_point $value]
                lappend sources $pin [pin_net [dict get $flop_of $value] QN]
            }
            tie {
                lappend sources $pin tie_$value
            }
            default { error "counter_overflow: unknown source $source of $name/$pin" }
        }
    }
    set inst [take_spare $kind [mean $points] $name]
    regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group
    foreach {pin net} $sources {
        if {$net eq "tie_high"} {
            set net [find_net ${spare_prefix}${group}_hi]
        } elseif {$net eq "tie_low"} {
            set net [find_net ${spare_prefix}${group}_lo]
        }
        join_pin $inst $pin $net
    }
    set out [odb::dbNet_create $block ${net_prefix}$name]
    join_pin $inst Y $out
    dict set output_of $name $out
    dict set gate_inst $name $inst
    dict set gate_place $name [centre $inst]
}

foreach entry $eco_flops {
    lassign $entry index name register d_gate anchors
    join_pin [dict get $flop_of $index] D [dict get $output_of $d_gate]
}

# The flags keep their spare names; equivalence pairs them with the patched
# synthesis's registers by this table.
set channel [open $reports/counter_overflow_registers.txt w]
foreach entry $eco_flops {
    lassign $entry index name register
    puts $channel "[[dict get $flop_of $index] getName] $register"
}
close $channel

# The read data register's D pin leaves its 1.4 net, which now feeds the
# read gates, for the new OR of the flags.
lassign $eco_read register old_net d_gate
set old [pin_net $read_register D]
if {[$old getName] ne $old_net} {
    error "counter_overflow: [$read_register getName]/D is on [$old getName], the plan says $old_net"
}
join_pin $read_register D [dict get $output_of $d_gate]

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# Each flag takes the leaf clock and scan enable of the nearest 1.4 register
# on the ungated clk tree, at most two new sinks to a leaf.
set clk_registers {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [pin_net $inst CLK]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} continue
    lappend clk_registers $inst
}

proc ranked {point insts} {
    set list {}
    foreach inst $insts {
        lappend list [list [distance [centre $inst] $point] $inst]
    }
    return [lsort -real -index 0 $list]
}

set new_sinks {}
set leaf_of {}
foreach entry $eco_flops {
    lassign $entry index
    set inst [dict get $flop_of $index]
    foreach candidate [ranked [centre $inst] $clk_registers] {
        set neighbour [lindex $candidate 1]
        set leaf [[pin_net $neighbour CLK] getName]
        if {![dict exists $new_sinks $leaf] || [dict get $new_sinks $leaf] < 2} break
    }
    dict incr new_sinks $leaf
    dict set leaf_of $index $leaf
    join_pin $inst CLK [pin_net $neighbour CLK]
    join_pin $inst SE [pin_net $neighbour SE]
}

# Chains are traced back from each scan output, so every 1.4 register knows
# its chain. The stitch record is a list of flat objects.
set channel [open $base/reports/scan_chains_tree.json]
set text [read $channel]
close $channel
set chains {}
foreach object [regexp -all -inline {\{[^\}]*\}} $text] {
    set entry {}
    foreach {match key value} [regexp -all -inline {"([a-z_]+)": ("(?:[^"\\]|\\.)*"|-?[0-9]+)} $object] {
        if {[string index $value 0] eq "\""} {
            set value [string map {\\\\ \\} [string range $value 1 end-1]]
        }
        dict set entry $key $value
    }
    foreach key {chain clock length first last scan_in scan_out} {
        if {![dict exists $entry $key]} { error "counter_overflow: a chain of the stitch record has no $key" }
    }
    lappend chains $entry
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
    error "counter_overflow: the stitch record lists [llength $chains] chains"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] { return $bterm }
    error "counter_overflow: scan net [$net getName] has no driver"
}

set chain_of {}
set first_of {}
foreach entry $chains {
    set chain [dict get $entry chain]
    set net [[$block findBTerm [dict get $entry scan_out]] getNet]
    set length 0
    while 1 {
        set source [driver $net]
        if {[$source getTypeName] eq "dbBTerm"} break
        set inst [$source getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set chain_of [$inst getName] $chain
            set net [pin_net $inst SI]
            incr length
        } else {
            set net [pin_net $inst A]
        }
    }
    if {$length != [dict get $entry length]} {
        error "counter_overflow: chain $chain traces to $length registers, the record says [dict get $entry length]"
    }
    dict set first_of $chain [dict get $entry first]
}

# Each flag goes in ahead of the nearest 1.4 register of a clk chain other
# than a chain's first, and only one flag ahead of a register.
set insertable {}
foreach inst $clk_registers {
    set name [$inst getName]
    if {![dict exists $chain_of $name]} continue
    set chain [dict get $chain_of $name]
    if {$chain == 7 || [dict get $first_of $chain] eq $name} continue
    lappend insertable $inst
}
set added_to {}
set successor_of {}
foreach entry $eco_flops {
    lassign $entry index
    set inst [dict get $flop_of $index]
    foreach candidate [ranked [centre $inst] $insertable] {
        set successor [lindex $candidate 1]
        if {![dict exists $successor_of [$successor getName]]} break
    }
    dict set successor_of [$successor getName] $index
    set feed [pin_net $successor SI]
    join_pin $inst SI $feed
    join_pin $successor SI [pin_net $inst QN]
    dict incr added_to [dict get $chain_of [$successor getName]]
    dict set successor_of_flag $index [$successor getName]
}

set updated {}
foreach entry $chains {
    set chain [dict get $entry chain]
    if {[dict exists $added_to $chain]} {
        dict set entry length [expr {[dict get $entry length] + [dict get $added_to $chain]}]
    }
    lappend updated $entry
}
set channel [open $reports/scan_chains_tree.json w]
puts $channel "\["
set lines {}
foreach entry $updated {
    set fields {}
    dict for {key value} $entry {
        if {![string is integer -strict $value]} { set value "\"[string map {\\ \\\\} $value]\"" }
        lappend fields [format {"%s": %s} $key $value]
    }
    lappend lines "  \{[join $fields {, }]\}"
}
puts $channel [join $lines ",\n"]
puts $channel "\]"
close $channel

# Taken cells and their groups' tie nets are held again, as in 1.4.
proc hold_spares {} {
    foreach entry $::taken {
        [lindex $entry 0] setDoNotTouch 1
    }
    dict for {name net} $::tie_nets {
        $net setDoNotTouch 1
    }
}
hold_spares

# ----------------------------------------------------------------------------
# Global routes of the touched nets
# ----------------------------------------------------------------------------
proc route_touched {} {
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -verbose -congestion_report_file $::reports/eco_congestion.rpt
    estimate_parasitics -global_routing
}

proc new_pins {} {
    return [get_pins -of_objects [get_cells [lmap entry $::taken {[lindex $entry 0] getName}]]]
}

route_touched
puts $report [format "%-46s %8d" "logic spare cells taken" [llength $taken]]
puts $report [format "%-46s %8.1f ps" "new logic setup slack, global routes, SS" [worst max SS [new_pins]]]
puts $report [format "%-46s %8.1f ps" "new logic hold slack, global routes, FF" [worst min FF [new_pins]]]
flush $report

# ----------------------------------------------------------------------------
# Hold of the flags' read path
# ----------------------------------------------------------------------------
# A flag reaches the read data register on axil_clk through three gates,
# while that clock comes later than clk at FF, so the path misses hold. Spare
# buffers go in after the gates that carry the flags alone, ahead of the OR
# with the 1.4 read logic, whose hold buffers already serve its own paths.
set hold_pads {read_0123_n read_4}
set hold_margin $::env(ECO_HOLD_MARGIN)
set pad_count 0

proc pad_after {gate} {
    set block [ord::get_db_block]
    set driver [dict get $::gate_inst $gate]
    set net [pin_net $driver Y]
    set buffer [take_spare BUF [centre $driver] "hold delay after $gate"]
    $driver setDoNotTouch 0
    set head [odb::dbNet_create $block $::net_prefix[format "hold%d" [incr ::pad_count]]]
    join_pin $driver Y $head
    join_pin $buffer A $head
    join_pin $buffer Y $net
    puts [format "counter_overflow: %s after %s" [$buffer getName] $gate]
}

proc pad_short_paths {limit stage} {
    set added 0
    for {set round 0} {$round < $limit} {incr round} {
        set short {}
        foreach gate $::hold_pads {
            set pin [get_pins [[dict get $::gate_inst $gate] getName]/Y]
            if {[worst min FF $pin] < $::hold_margin} { lappend short $gate }
        }
        if {![llength $short]} break
        global_route -start_incremental
        foreach gate $short {
            pad_after $gate
            incr added
        }
        hold_spares
        route_touched
    }
    puts $::report [format "%-46s %8d" "hold buffers, $stage" $added]
    return $added
}

pad_short_paths 6 "global routes"
puts $report [format "%-46s %8.1f ps" "new logic setup slack after padding, SS" [worst max SS [new_pins]]]
puts $report [format "%-46s %8.1f ps" "new logic hold slack after padding, FF" [worst min FF [new_pins]]]
flush $report

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
# Extracted wires decide; a second round pads what they still show short.
proc route_detail {} {
    detailed_route -output_drc $::reports/counter_overflow_drc.rpt -verbose 1 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
route_detail
extract_both $build/eco.spef
puts $report [format "%-46s %8.1f ps" "new logic hold slack, first routes, FF" [worst min FF [new_pins]]]
if {[pad_short_paths 3 "extracted wires"]} {
    route_detail
    extract_both $build/eco.spef
}
global_connect
require_supplies counter_overflow
check_placement -verbose

# No cell may differ from 1.4 in master, place or orientation.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} {
        incr changed
        puts "counter_overflow: new cell $name"
        continue
    }
    if {[dict get $start_masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
        puts "counter_overflow: cell $name changed"
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_masters]} {
    error "counter_overflow: $changed cells differ from 1.4"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set new_pins [new_pins]
puts $report [format "%-46s %8d" "spare cells taken" [llength $taken]]
puts $report [format "%-46s %8d" "nets routed again" [dict size $touched]]
puts $report [format "%-46s %8.1f ps" "setup slack of 1.5, SS" [worst max SS]]
puts $report [format "%-46s %8.1f ps" "hold slack of 1.5, FF" [worst min FF]]
puts $report [format "%-46s %8.1f ps" "new logic setup slack, extracted, SS" [worst max SS $new_pins]]
puts $report [format "%-46s %8.1f ps" "new logic hold slack, extracted, FF" [worst min FF $new_pins]]
set left 0
dict for {kind entries} $free { incr left [llength $entries] }
puts $report [format "%-46s %8d" "free spare cells after" $left]
close $report
# Each new path by its own ends: a flag's D and scan input, the scan input of
# the register after it, and the flag to read data bit 31.
proc path_slack {kind corner args} {
    set least 1e9
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set least [expr {min($least, [get_property $path slack])}]
    }
    return $least
}
set channel [open $reports/counter_overflow_paths.txt w]
puts $channel [format "%-12s %-44s %12s %12s" flag path "setup SS ps" "hold FF ps"]
set read_pin [get_pins [$read_register getName]/D]
foreach entry $eco_flops {
    lassign $entry index name
    set flop [[dict get $flop_of $index] getName]
    set successor [dict get $successor_of_flag $index]
    foreach {label options} [list \
            "$flop/D" [list -to [get_pins $flop/D]] \
            "$flop/SI" [list -to [get_pins $flop/SI]] \
            "$successor/SI" [list -to [get_pins $successor/SI]] \
            "$flop to read data bit 31" [list -from [get_cells $flop] -to $read_pin]] {
        puts $channel [format "%-12s %-44s %12.1f %12.1f" $name $label \
                           [path_slack max SS {*}$options] [path_slack min FF {*}$options]]
    }
}
close $channel

report_checks -path_delay max -corner SS -through $new_pins -digits 1 -group_path_count 8 \
    > $reports/counter_overflow_setup.txt
report_checks -path_delay min -corner FF -through $new_pins -digits 1 -group_path_count 8 \
    > $reports/counter_overflow_hold.txt

# Spare cells taken: group, cell, function, nets and distance
set channel [open $reports/counter_overflow_spares.txt w]
puts $channel [format "%-8s %-24s %-20s %-18s %8s  %s" group cell master function "um" nets]
foreach entry $taken {
    lassign $entry inst group kind purpose length
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend nets "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $channel [format "%-8s %-24s %-20s %-18s %8.2f  %s" $group [$inst getName] [[$inst getMaster] getName] \
                       $purpose [dbu $length] [join $nets " "]]
}
close $channel

set channel [open $reports/counter_overflow.json w]
set cells {}
foreach entry $taken {
    lappend cells "\"[[lindex $entry 0] getName]\""
}
set nets {}
foreach name [lsort [dict keys $touched]] {
    lappend nets "\"[string map {\\ \\\\} $name]\""
}
set leaves {}
dict for {index leaf} $leaf_of {
    lappend leaves "\"$leaf\""
}
puts $channel "\{\"taken\": \[[join $cells {, }]\],"
puts $channel " \"leaves\": \[[join $leaves {, }]\],"
puts $channel " \"nets\": \[[join $nets {, }]\]\}"
close $channel

set wiring_faults [check_wiring]
set channel [open $reports/route.txt w]
puts $channel [format "%-28s %8d" "wiring faults after ECO" $wiring_faults]
close $channel

save_stage final
write_verilog $build/final.v
