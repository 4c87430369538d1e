# ============================================================================
# scan_order.tcl : scan chains reordered along the clock tree
# ============================================================================
# Sourced by the clock tree step once the trees are built. The chains keep
# their ports and their clocks (seven clk chains and the axil_clk chain), but
# the flip-flops are taken leaf by leaf in the order of a walk through the
# tree, so that each shift path joins two flip-flops on one leaf, or on two
# sibling leaves at a leaf boundary.

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
proc scan_order_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves of a clock net in walk order, each as {net flip-flops}. Children
# are visited west to east, so sibling leaves stay together.
proc scan_order_leaves {net prefix} {
    set children {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "${prefix}*" [$inst getName]]} continue
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
            continue
        }
        if {[regexp {^(BUF|ICG|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [scan_order_centre $inst] x y
                    lappend children [list $x $y [$output getNet]]
                }
            }
        }
    }
    set leaves {}
    if {[llength $flops]} { lappend leaves [list $net $flops] }
    foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
        lappend leaves {*}[scan_order_leaves [lindex $child 2] $prefix]
    }
    return $leaves
}

# Flip-flops of one leaf, nearest first from a starting point
proc scan_order_walk {flops x y} {
    set result {}
    set left $flops
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $left {
            lassign [scan_order_centre $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend result $inst
        lassign [scan_order_centre $inst] x y
    }
    return $result
}

proc scan_order_flops {port prefix} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set ordered {}
    set x 0
    set y 0
    foreach leaf [scan_order_leaves $net $prefix] {
        set walked [scan_order_walk [lindex $leaf 1] $x $y]
        lappend ordered {*}$walked
        lassign [scan_order_centre [lindex $walked end]] x y
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Old shift paths
# ----------------------------------------------------------------------------
# Placement buffered the long shift nets. Once the shift inputs are taken
# off, a buffer whose output reaches no pin is removed.
proc scan_order_remove_dangling {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        scan_order_remove_dangling $output
        set loads 0
        foreach other [$output getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------
proc order_scan_chains {chains prefix record} {
    set block [ord::get_db_block]

    set core [scan_order_flops clk $prefix]
    set axil [scan_order_flops axil_clk $prefix]
    set core_chains [expr {$chains - 1}]
    set size [expr {int(ceil(double([llength $core]) / $core_chains))}]
    set ordered {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend ordered [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    }
    lappend ordered $axil

    # Every scan flip-flop exactly once
    set count 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match "${prefix}*" [$inst getName]]} { incr count }
    }
    set placed [expr {[llength $core] + [llength $axil]}]
    if {$placed != $count} { error "scan_order: $placed flip-flops reached from the clocks, $count in the design" }

    # Old paths off
    set heads {}
    set outputs {}
    set stale {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set buffer [lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0]
        if {![regexp {^BUF} [[[$buffer getInst] getMaster] getName]]} {
            error "scan_order: scan_in\[$chain\] has no input buffer"
        }
        dict set heads $chain [[[$buffer getInst] findITerm Y] getNet]

        set driver ""
        foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "scan_order: scan_out\[$chain\] has no output buffer"
        }
        set input [$driver findITerm A]
        set net [$input getNet]
        $input disconnect
        dict set outputs $chain $input
        if {$net ne "NULL"} { dict set stale [$net getName] $net }
    }
    foreach list $ordered {
        foreach inst $list {
            set si [$inst findITerm SI]
            set net [$si getNet]
            $si disconnect
            if {$net ne "NULL"} { dict set stale [$net getName] $net }
        }
    }

    # Buffers that fed only the old paths
    set head_names [lmap net [dict values $heads] { $net getName }]
    set roots {}
    dict for {name net} $stale {
        while {[$net getName] ni $head_names} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            if {$input eq "NULL"} break
            set net $input
        }
        dict set roots [$net getName] 1
    }
    dict for {name flag} $roots {
        set net [$block findNet $name]
        if {$net ne "NULL"} { scan_order_remove_dangling $net }
    }

    # New paths
    set summary {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [lindex $ordered $chain]
        if {![llength $flops]} { error "scan_order: chain $chain is empty" }
        set last [lindex $flops end]
        if {[regexp {(^|\W)u_rst_(core|axil)\W} [$last getName]]} {
            set flops [linsert [lrange $flops 0 end-1] end-1 $last]
            set last [lindex $flops end]
        }

        set previous [dict get $heads $chain]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                $output connect $previous
            }
        }
        [dict get $outputs $chain] connect $previous

        lappend summary [dict create chain $chain clock [expr {$chain == $chains - 1 ? "axil_clk" : "clk"}] \
            length [llength $flops] first [[lindex $flops 0] getName] last [$last getName] \
            scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]"]
    }

    # Nets left without a driver or load
    foreach net [$block getNets] {
        if {[string match "scan_net_*" [$net getName]] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # Record
    set channel [open $record w]
    set entries {}
    foreach entry $summary {
        set fields {}
        dict for {key value} $entry {
            if {[string is integer -strict $value]} {
                lappend fields "\"$key\": $value"
            } else {
                lappend fields "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
            }
        }
        lappend entries "  {[join $fields {, }]}"
    }
    puts $channel "\[\n[join $entries ",\n"]\n\]"
    close $channel
    foreach entry $summary {
        puts [format "scan chain %d (%s): %5d flip-flops, %s .. %s" [dict get $entry chain] [dict get $entry clock] \
            [dict get $entry length] [dict get $entry first] [dict get $entry last]]
    }
}
