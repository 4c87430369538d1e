# ============================================================================
# scan_stitch.tcl : eight chains ordered by placement
# ============================================================================
# The last chain holds the axil_clk registers, the others the clk registers,
# cut into horizontal bands from south to north. Each chain runs from its
# scan_in pin in the west to its scan_out pin in the east, snaking through
# columns of its band. SDFH has only QN, so the chains invert.

source flow/load.tcl
read_db $build/first_place.odb

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column [um 10.0]

# ----------------------------------------------------------------------------
# Clock of each scan flip-flop
# ----------------------------------------------------------------------------
# Walks back from a clock pin through buffers and clock gates to a port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    switch -- $source {
        clk      { lappend core_flops $inst }
        axil_clk { lappend axil_flops $inst }
        default  { error "scan_stitch: [$inst getName] is clocked from '$source'" }
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West to east by columns, alternately up and down within a column.
proc snake {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set slot [expr {$x / $::column}]
        set rank [expr {$slot % 2 ? -$y : $y}]
        lappend keyed [list $slot $rank $x [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 [lsort -dictionary -index 3 $keyed]]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 4 }]
}

# Splits by y into near-equal bands, south first.
proc bands {flops count} {
    set keyed [lmap inst $flops { list [lindex [centre $inst] 1] [$inst getName] $inst }]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] { lindex $entry 2 }]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
    return $result
}

set ordered {}
foreach band [bands $core_flops [expr {$chains - 1}]] {
    lappend ordered [snake $band]
}
lappend ordered [snake $axil_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_net_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $ordered $chain]
    if {![llength $flops]} { error "scan_stitch: chain $chain is empty" }

    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: no scan ports for chain $chain" }

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL drives scan_out low; that driver goes, and the port moves onto
    # the last flip-flop's output.
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $driver }
        }
        $out_port disconnect
        odb::dbNet_destroy $old_net
    }
    $out_port connect $previous

    set last [lindex $flops end]
    if {[regexp {(^|\W)u_rst_(core|axil)\W} [$last getName]]} {
        error "scan_stitch: chain $chain ends on a synchronizer"
    }
    lappend summary [dict create chain $chain clock [expr {$chain == $chains - 1 ? "axil_clk" : "clk"}] \
        length [llength $flops] first [[lindex $flops 0] getName] last [$last getName] \
        scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $reports/scan_chains.json w]
puts $record "\["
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
puts $record [join $entries ",\n"]
puts $record "\]"
close $record

foreach entry $summary {
    puts [format "scan chain %d (%s): %5d flip-flops, %s .. %s" [dict get $entry chain] [dict get $entry clock] \
        [dict get $entry length] [dict get $entry first] [dict get $entry last]]
}

save_stage stitched
