# ============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ============================================================================
# The kit has no scan command that works on ASAP7, so each DFFHQNx<n> is
# replaced by SDFHx<n> of the same flavour. Both have only QN, so the
# stored value keeps its polarity. Synchronizer flops have an asynchronous
# reset, which no scan flop has, and stay as they are.

source flow/load.tcl
read_db $build/floorplan.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan_swap: no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} continue
    if {[regexp {(^|\W)u_rst_(core|axil)\W} [$inst getName]]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$master eq "NULL"} { error "scan_swap: no scan twin for $name" }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    # A register in a placement region (regions.tcl) stays in it.
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    if {$group ne "NULL"} { $group addInst $scan }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

# Clock gates that synthesis inferred come with their test enable tied low,
# which would stop their registers' clocks in shift. It joins scan_en.
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se getNet] eq $scan_en} continue
    $se disconnect
    $se connect $scan_en
    incr gates_joined
}

set left {}
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
    if {[regexp {(^|\W)u_rst_(core|axil)\W} [$inst getName]]} {
        incr kept
    } else {
        lappend left [$inst getName]
    }
}
if {[llength $left]} { error "scan_swap: [llength $left] flip-flops have no scan twin, such as [lindex $left 0]" }

global_connect
puts [format "scan_swap: %d flip-flops swapped, %d synchronizer flip-flops kept, %d clock gates joined to scan_en" \
    $swapped $kept $gates_joined]
set report [open $reports/scan_swap.txt w]
puts $report [format "%-28s %8d" "flip-flops swapped" $swapped]
puts $report [format "%-28s %8d" "synchronizer flip-flops" $kept]
puts $report [format "%-28s %8d" "clock gates joined to scan_en" $gates_joined]
close $report

save_stage scan
