# ============================================================================
# load.tcl : kit views and common settings of the layout steps
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source tools/layout_hooks.tcl
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}

# One corner unless a step names several before sourcing this file. The
# corner names are the kit's folders (SS, TT, FF).
if {![info exists corners]} {
    set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(KIT_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(KIT_LIBS_$corners) {
        read_liberty $lib
    }
}

set build   $::env(BUILD)
set reports $::env(REPORTS)
set top     $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

# Reads a saved stage with its constraints.
proc load_stage {odb} {
    read_db $odb
    read_sdc $::env(SDC_FILE)
    set_wire_rates
    set_layout_dont_use
}

# The platform's bar on the thin cells holds for repair too. It covers the
# HB delay cells, whose weak output broke the slew limit as hold buffers on
# long nets.
proc set_layout_dont_use {} {
    set_dont_use [get_lib_cells $::env(LAYOUT_DONT_USE)]
}

# Wire values of the platform, plus M8 and M9, which it leaves at zero.
proc set_wire_rates {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Global route adjustments by layer
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 $::env(ROUTING_ADJUSTMENT)
    set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_UPPER)
}

# Stops the step on an endpoint that no constraint times.
proc require_constrained {name} {
    set file $::reports/${name}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "$name: check_setup found gaps in the constraints, see $file"
    }
}

# Every instance of the design, taps included, on VDD and VSS.
proc require_supplies {name} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "$name: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}

# Saves a stage as database and DEF.
proc save_stage {stem} {
    write_db  $::build/$stem.odb
    write_def $::build/$stem.def
}

# Hold misses at FF under a margin, counted by kind of endpoint
proc report_hold_misses {file margin} {
    set kinds {}
    set paths [find_timing_paths -path_delay min -corner FF -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        set start [get_full_name [get_property $path startpoint]]
        if {[regexp {u_macro/} $pin]} {
            set kind sram
        } elseif {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} {
            set kind crossing
        } elseif {[llength [get_ports -quiet $start]]} {
            set kind port
        } else {
            set kind [lindex [split $pin /] end]
        }
        dict incr kinds $kind
    }
    set report [open $file w]
    dict for {kind count} $kinds { puts $report [format "%-10s %6d" $kind $count] }
    close $report
}
