# ============================================================================
# frame_err_side.tcl : release 1.1 ECO on the 1.0 routed layout
# ============================================================================
# The layout has no spare cells, so the register and its logic are new cells
# named eco1_*, legalized into free sites with every 1.0 cell locked. Only
# nets that gain or lose a pin are routed again.

set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set base $::env(ECO_BASE)
load_stage $base/final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

set prefix eco1_
set hold_margin $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Timing of 1.0
# ----------------------------------------------------------------------------
# One extraction serves both corners, as in sign-off's own reading.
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

extract_both $build/eco_start.spef
set report [open $reports/frame_err_side.txt w]
puts $report [format "%-44s %8.1f ps" "setup slack of 1.0, SS" [worst max SS]]
puts $report [format "%-44s %8.1f ps" "hold slack of 1.0, FF" [worst min FF]]

# The router follows every change from here. Fill is put back at the end
# with its 1.0 names and places, except where new cells now stand.
set released_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
        lappend released_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Existing objects
# ----------------------------------------------------------------------------
set old_masters {}
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}

# Registers go by their RTL names; synthesis appends its cell kind.
proc register {name} {
    set matches {}
    set pattern "^[string map {[ {\\\[} ] {\\\]} . {\.}} $name]\\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend matches $inst }
    }
    if {[llength $matches] != 1} {
        error "frame_err_side: [llength $matches] registers match $name"
    }
    return [lindex $matches 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "frame_err_side: [$inst getName]/$pin is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    error "frame_err_side: net [$net getName] has no driver"
}

proc escaped {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

set link_side {}
for {set bit 0} {$bit < 24} {incr bit} {
    dict set link_side $bit [register "u_input.link_side\[$bit\]"]
}
set frame_err_inc [register u_input.frame_err_inc]
set toggle        [register "u_regs.toggle\[0\]"]
set toggle_seen   [register "u_regs.toggle_seen\[0\]"]
set read_go       [register u_regs.read_go]
set write_go      [register u_regs.write_go]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set read_addr $bit  [register "u_regs.read_addr\[$bit\]"]
    dict set write_addr $bit [register "u_regs.write_addr\[$bit\]"]
}
set read_bits [concat [lsort -integer [dict keys $link_side]] 31]
foreach bit $read_bits {
    dict set read_data $bit [register "u_regs.s_axil_rdata\[$bit\]"]
}
set read_response  [register "u_regs.s_axil_rresp\[1\]"]
set write_response [register "u_regs.s_axil_bresp\[1\]"]

# The synchronized axil_rst_n leaves the reset bypass of its synchronizer.
set bypass [$block findInst u_rst_axil.u_bypass]
if {$bypass eq "NULL"} { error "frame_err_side: no u_rst_axil.u_bypass" }
set axil_reset_n [pin_net $bypass Y]

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set new_cells {}
set touched {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $::prefix$name]
    dict set ::touched [$net getName] $net
    return $net
}

# add_cell MASTER NAME {PIN NET ...}: a flip-flop takes its register's name,
# and a gate its output net's name with _g, since netlists keep cells and nets
# in one name space.
proc add_cell {master name connections} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} { error "frame_err_side: no master $master" }
    if {![string match SDF* $master]} { append name _g }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $::prefix$name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "frame_err_side: $master has no pin $pin" }
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
    lappend ::new_cells $inst
    return $inst
}

# Moves an existing pin to another net.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$old getName] $old
    dict set ::touched [$net getName] $net
}

set flop     SDFHx1_ASAP7_75t_R
set inverter INVx1_ASAP7_75t_R

# The new logic takes the reset through a buffer of its own, since its seven
# loads on the synchronizer's output cost the reset's path into clk 15 ps.
set reset_n [new_net reset_n]
add_cell BUFx2_ASAP7_75t_R reset_n [list A $axil_reset_n Y $reset_n]

# Sideband copy in the input: a true sideband bit for each D input.
dict for {bit source} $link_side {
    set true_net [new_net [escaped "side_true\[$bit\]"]]
    add_cell $inverter [escaped "side_true\[$bit\]"] [list A [pin_net $source QN] Y $true_net]
    set copy_n [new_net [escaped "u_input.frame_err_side_n\[$bit\]"]]
    dict set copy_flop $bit [add_cell $flop [escaped "u_input.frame_err_side\[$bit\]"] \
        [list D $true_net QN $copy_n]]
    dict set copy_out $bit $copy_n
}

# Capture register in the bank: 24 sideband bits and the valid bit.
set valid_n [new_net u_regs.frame_side_valid_n]
set valid_d [new_net u_regs.frame_side_valid_d]
set valid_flop [add_cell $flop u_regs.frame_side_valid [list D $valid_d QN $valid_n]]
dict for {bit source} $link_side {
    set side_n [new_net [escaped "u_regs.frame_side_n\[$bit\]"]]
    set side_d [new_net [escaped "u_regs.frame_side_d\[$bit\]"]]
    dict set side_flop $bit [add_cell $flop [escaped "u_regs.frame_side\[$bit\]"] [list D $side_d QN $side_n]]
    dict set side_out $bit $side_n
    dict set side_in $bit $side_d
}

# Clear pulse of FRAME_ERR, both polarities
set error_n      [pin_net $frame_err_inc QN]
set clear        [new_net clear_pulse]
set clear_n      [new_net clear_pulse_n]
add_cell XOR2x1_ASAP7_75t_R  clear_pulse   [list A [pin_net $toggle QN] B [pin_net $toggle_seen QN] Y $clear]
add_cell XNOR2x1_ASAP7_75t_R clear_pulse_n [list A [pin_net $toggle QN] B [pin_net $toggle_seen QN] Y $clear_n]

# Load while empty or clearing; keep unless clearing or loading.
set valid        [new_net valid]
set load_blocked [new_net load_blocked]
set load         [new_net load]
set keep         [new_net keep]
add_cell $inverter           valid        [list A $valid_n Y $valid]
add_cell NOR2x1_ASAP7_75t_R  load_blocked [list A $clear B $valid_n Y $load_blocked]
add_cell NOR2x1_ASAP7_75t_R  load         [list A $error_n B $load_blocked Y $load]
add_cell OR2x2_ASAP7_75t_R   keep         [list A $error_n B $valid Y $keep]
foreach half {0 1} {
    dict set load_n $half [new_net "load_n_$half"]
    dict set hold_n $half [new_net "hold_n_$half"]
    add_cell NAND2x1_ASAP7_75t_R "load_n_$half" [list A $reset_n B $load Y [dict get $load_n $half]]
    add_cell NAND3x1_ASAP7_75t_R "hold_n_$half" [list A $reset_n B $clear_n C $keep Y [dict get $hold_n $half]]
}

# Valid: set by a count, and on a clear only by that cycle's count
set valid_next [new_net valid_next]
add_cell OAI21x1_ASAP7_75t_R valid_next [list A1 $valid_n A2 $clear B $error_n Y $valid_next]
add_cell AND2x2_ASAP7_75t_R  valid_d    [list A $reset_n B $valid_next Y $valid_d]

# Sideband: (load and copy) or (hold and kept), on inverted data
dict for {bit source} $link_side {
    set half [expr {$bit / 12}]
    add_cell OAI22x1_ASAP7_75t_R [escaped "side_select\[$bit\]"] \
        [list A1 [dict get $load_n $half] A2 [dict get $copy_out $bit] \
              B1 [dict get $hold_n $half] B2 [dict get $side_out $bit] Y [dict get $side_in $bit]]
}

# Word address 0x00D of a performed request, and the reset released
proc address_term {name go address} {
    set qn {}
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend qn [pin_net [dict get $address $bit] QN]
    }
    set low   [new_net ${name}_low]
    set mid   [new_net ${name}_mid]
    set zeros [new_net ${name}_zeros]
    set high  [new_net ${name}_high]
    set match [new_net ${name}_match]
    add_cell NOR2x1_ASAP7_75t_R ${name}_low   [list A [pin_net $go QN] B [lindex $qn 0] Y $low]
    add_cell NOR2x1_ASAP7_75t_R ${name}_mid   [list A [lindex $qn 2] B [lindex $qn 3] Y $mid]
    add_cell AND4x1_ASAP7_75t_R ${name}_zeros [list A [lindex $qn 1] B [lindex $qn 4] C [lindex $qn 5] D [lindex $qn 6] Y $zeros]
    add_cell AND4x1_ASAP7_75t_R ${name}_high  [list A [lindex $qn 7] B [lindex $qn 8] C [lindex $qn 9] D $::reset_n Y $high]
    add_cell AND3x1_ASAP7_75t_R ${name}_match [list A $low B $mid C $zeros Y $match]
    return [list $match $high]
}

lassign [address_term read_term $read_go $read_addr] read_match read_high
foreach half {0 1} {
    dict set read_term_n $half [new_net "read_term_n_$half"]
    add_cell NAND2x1_ASAP7_75t_R "read_term_n_$half" [list A $read_match B $read_high Y [dict get $read_term_n $half]]
}

# Read data: the old cone's value ORed with the register's bit
foreach bit $read_bits {
    set target [dict get $read_data $bit]
    set register_n [expr {$bit == 31 ? $valid_n : [dict get $side_out $bit]}]
    set half [expr {$bit < 12 ? 0 : 1}]
    set old_d [pin_net $target D]
    set term [new_net [escaped "read_side\[$bit\]"]]
    set next [new_net [escaped "read_next\[$bit\]"]]
    add_cell NOR2x1_ASAP7_75t_R [escaped "read_side\[$bit\]"] [list A [dict get $read_term_n $half] B $register_n Y $term]
    add_cell OR2x2_ASAP7_75t_R  [escaped "read_next\[$bit\]"] [list A $old_d B $term Y $next]
    move_pin $target D $next
}

# Responses: OKAY where the old cones answer SLVERR
set old_d [pin_net $read_response D]
set next [new_net read_response_next]
add_cell AND2x2_ASAP7_75t_R read_response_next [list A $old_d B [dict get $read_term_n 1] Y $next]
move_pin $read_response D $next

lassign [address_term write_term $write_go $write_addr] write_match write_high
set write_term_n [new_net write_term_n]
add_cell NAND2x1_ASAP7_75t_R write_term_n [list A $write_match B $write_high Y $write_term_n]
set old_d [pin_net $write_response D]
set next [new_net write_response_next]
add_cell AND2x2_ASAP7_75t_R write_response_next [list A $old_d B $write_term_n Y $next]
move_pin $write_response D $next

set logic_cells [llength $new_cells]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it shares with other
# cells, repeated until the new cells settle between their fixed neighbours.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The sideband copy and its inverter stay beside the link register, so that
# they share its clock leaf and the long wire lies on the copy's output.
set position {}
set anchored {}
foreach inst $new_cells {
    dict set position [$inst getName] {}
}
dict for {bit source} $link_side {
    foreach inst [list [dict get $copy_flop $bit] [[dict get $copy_flop $bit] findITerm D]] {
        if {[$inst getTypeName] eq "dbITerm"} { set inst [[driver [$inst getNet]] getInst] }
        dict set position [$inst getName] [cell_centre $source]
        dict set anchored [$inst getName] 1
    }
}
for {set round 0} {$round < 40} {incr round} {
    set moved {}
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set peer_name [$peer getName]
                if {[dict exists $position $peer_name]} {
                    set place [dict get $position $peer_name]
                    if {$place eq ""} continue
                } else {
                    set place [cell_centre $peer]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count} {
            dict set moved [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
    dict for {name place} $moved {
        dict set position $name $place
    }
}

set core [$block getCoreArea]
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every 1.0 cell is locked while the new cells are legalized.
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $old_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

set displacement 0.0
set displaced ""
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [cell_centre $inst] cx cy
    set move [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$move > $displacement} {
        set displacement $move
        set displaced [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Clocks and scan
# ----------------------------------------------------------------------------
# Each new flip-flop takes the leaf clock and scan enable of the nearest 1.0
# register on the ungated clk tree.
set clk_registers {}
foreach inst [$block getInsts] {
    if {![dict exists $old_masters [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [[pin_net $inst CLK] getName]]} continue
    lappend clk_registers $inst
}

# nearest INST {X Y CANDIDATE ...}
proc nearest {inst candidates} {
    lassign [cell_centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach {ox oy other} $candidates {
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

proc with_centres {insts} {
    set triples {}
    foreach inst $insts {
        lappend triples {*}[cell_centre $inst] $inst
    }
    return $triples
}

# A leaf takes at most two new sinks, which delays its other sinks by about a
# picosecond; more on one leaf cost its hold paths 7 ps.
set new_flops [concat [dict values $copy_flop] [dict values $side_flop] [list $valid_flop]]
set clk_centres [with_centres $clk_registers]
set new_sinks {}
foreach inst $new_flops {
    lassign [cell_centre $inst] x y
    set ranked {}
    foreach {ox oy other} $clk_centres {
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    foreach candidate [lsort -real -index 0 $ranked] {
        set neighbour [lindex $candidate 1]
        set leaf [[pin_net $neighbour CLK] getName]
        if {![dict exists $new_sinks $leaf] || [dict get $new_sinks $leaf] < 2} break
    }
    dict incr new_sinks $leaf
    foreach pin {CLK SE} {
        set net [pin_net $neighbour $pin]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}

# Chains are traced back from each scan output, so every 1.0 register knows
# its chain.
# The stitch record is a list of flat objects.
set channel [open $base/reports/scan_chains.json]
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
        if {![dict exists $entry $key]} { error "frame_err_side: a chain of the stitch record has no $key" }
    }
    lappend chains $entry
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
    error "frame_err_side: the stitch record lists [llength $chains] chains"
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
        error "frame_err_side: chain $chain traces to $length registers, the record says [dict get $entry length]"
    }
    dict set first_of $chain [dict get $entry first]
}

# The new flip-flops form one segment in a nearest-neighbour order, put in
# ahead of the nearest 1.0 register of a clk chain, other than a first one.
set start [lindex [lsort -command {apply {{a b} {
    expr {[lindex [cell_centre $b] 1] - [lindex [cell_centre $a] 1]}
}}} $new_flops] 0]
set order [list $start]
set left [lsearch -all -inline -not -exact $new_flops $start]
while {[llength $left]} {
    set next [nearest [lindex $order end] [with_centres $left]]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
}
set insertable {}
foreach inst $clk_registers {
    set name [$inst getName]
    if {![dict exists $chain_of $name]} continue
    set chain [dict get $chain_of $name]
    if {$chain == 7 || [dict get $first_of $chain] eq $name} continue
    lappend insertable $inst
}
set successor [nearest [lindex $order end] [with_centres $insertable]]
set joined_chain [dict get $chain_of [$successor getName]]
set feed [pin_net $successor SI]
foreach inst $order {
    [$inst findITerm SI] connect $feed
    dict set touched [$feed getName] $feed
    set feed [pin_net $inst QN]
}
move_pin $successor SI $feed

set updated {}
foreach entry $chains {
    if {[dict get $entry chain] == $joined_chain} {
        dict set entry length [expr {[dict get $entry length] + [llength $order]}]
    }
    lappend updated $entry
}
set channel [open $reports/scan_chains.json w]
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

global_connect
require_supplies frame_err_side

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
# Repair may touch only the new cells and nets, so every 1.0 cell and every
# net that the change left alone are held.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $old_masters [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing

set through [get_pins -of_objects [get_cells ${prefix}*]]
puts $report [format "%-44s %8d" "logic cells added" $logic_cells]
puts $report [format "%-44s %8.2f um  %s" "largest legalization move" [dbu $displacement] $displaced]
puts $report [format "%-44s %8.1f ps" "new logic setup slack, global routes, SS" [worst max SS $through]]
puts $report [format "%-44s %8.1f ps" "new logic hold slack, global routes, FF" [worst min FF $through]]

# ----------------------------------------------------------------------------
# Repair, routing and fill
# ----------------------------------------------------------------------------
# Long new wires are buffered for slew, and hold of the new paths is padded to
# the margin of the 1.0 hold ECO. The buffers join the new cells and are
# legalized the same way.
proc repair_new_paths {command} {
    remove_fillers
    global_route -start_incremental
    {*}$command
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::prefix* [$inst getName]]} {
            if {![dict exists $::old_masters [$inst getName]]} { lappend added $inst }
        }
    }
    foreach inst $added {
        $inst rename $::prefix[$inst getName]
        lappend ::new_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set ::touched [$net getName] $net
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    return [llength $added]
}

proc put_back_fill {} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst $::new_cells {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set ::fill_kept 0
    set ::fill_dropped 0
    foreach record $::released_fill {
        lassign $record name master x y orient
        if {[$block findInst $name] ne "NULL"} continue
        set lib_master [$::db findMaster $master]
        set right [expr {$x + [$lib_master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
            }
        }
        if {!$free} {
            incr ::fill_dropped
            continue
        }
        set inst [odb::dbInst_create $block $lib_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr ::fill_kept
    }
    filler_placement -prefix ${::prefix}fill_ $::env(FILL_CELLS)
}

proc route_and_fill {} {
    detailed_route -output_drc $::reports/frame_err_side_drc.rpt -verbose 1 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_time_limit $::env(ROUTE_TIME_LIMIT)
    put_back_fill
    global_connect
}

set buffers [repair_new_paths [list repair_design -slew_margin $::env(GRT_SLEW_MARGIN)]]
estimate_parasitics -global_routing
puts $report [format "%-44s %8d" "drive buffers, global routes" $buffers]

set hold_repair [list repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
set buffers [repair_new_paths $hold_repair]
estimate_parasitics -global_routing
puts $report [format "%-44s %8d" "hold buffers, global routes" $buffers]
puts $report [format "%-44s %8.1f ps" "new logic hold slack after repair, FF" [worst min FF $through]]
route_and_fill

# Extracted wires decide; a second round pads what they still show short.
extract_both $build/eco.spef
set through [get_pins -of_objects [get_cells ${prefix}*]]
set short [worst min FF $through]
puts $report [format "%-44s %8.1f ps" "new logic hold slack, extracted, FF" $short]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
set over_limit [regexp {VIOLATED} $electrical]
puts $report [format "%-44s %8s" "slew or load over a limit, extracted" [expr {$over_limit ? "yes" : "no"}]]
if {$short < $hold_margin || $over_limit} {
    set buffers [repair_new_paths [list repair_design -slew_margin $::env(GRT_SLEW_MARGIN)]]
    puts $report [format "%-44s %8d" "drive buffers, extracted" $buffers]
    set buffers [repair_new_paths $hold_repair]
    puts $report [format "%-44s %8d" "hold buffers, extracted" $buffers]
    route_and_fill
    extract_both $build/eco.spef
}
require_supplies frame_err_side
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set through [get_pins -of_objects [get_cells ${prefix}*]]
puts $report [format "%-44s %8d" "cells added" [llength $new_cells]]
puts $report [format "%-44s %8d" "fill cells put back" $fill_kept]
puts $report [format "%-44s %8d" "fill cells under new cells" $fill_dropped]
puts $report [format "%-44s %8d" "fill cells added" [llength [get_cells ${prefix}fill_*]]]
puts $report [format "%-44s %8d" "nets routed again" [dict size $touched]]
puts $report [format "%-44s %8s" "scan chain joined" "$joined_chain, [llength $order] flip-flops"]
puts $report [format "%-44s %8.1f ps" "setup slack of 1.1, SS" [worst max SS]]
puts $report [format "%-44s %8.1f ps" "hold slack of 1.1, FF" [worst min FF]]
puts $report [format "%-44s %8.1f ps" "new logic setup slack, extracted, SS" [worst max SS $through]]
puts $report [format "%-44s %8.1f ps" "new logic hold slack, extracted, FF" [worst min FF $through]]
close $report
report_checks -path_delay max -corner SS -through $through -digits 1 > $reports/frame_err_side_setup.txt
report_checks -path_delay min -corner FF -through $through -digits 1 > $reports/frame_err_side_hold.txt

# Changed region and the lists behind the figures
set x_min 1e18; set y_min 1e18; set x_max -1e18; set y_max -1e18
set names {}
foreach inst $new_cells {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    lappend names "\"[string map {\\ \\\\} [$inst getName]]\""
}
set nets {}
foreach name [lsort [dict keys $touched]] {
    lappend nets "\"[string map {\\ \\\\} $name]\""
}
set channel [open $reports/frame_err_side.json w]
puts $channel "\{\"region\": \[[dbu $x_min], [dbu $y_min], [dbu $x_max], [dbu $y_max]\],"
puts $channel " \"joined_chain\": $joined_chain,"
puts $channel " \"cells\": \[[join $names {, }]\],"
puts $channel " \"nets\": \[[join $nets {, }]\]\}"
close $channel

set wiring_faults [check_wiring]
set channel [open $reports/route.txt w]
puts $channel [format "%-28s %8d" "wiring faults after ECO" $wiring_faults]
close $channel

foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}
save_stage final
write_verilog $build/final.v
