# ============================================================================
# pins.tcl : port sides by interface
# ============================================================================

# Coefficient link and test inputs on the west edge of the logic band, the
# stream and scan outputs on its east edge, AXI4-Lite in the north corridor.
set pin_inset 2.0
set band_low  [expr {$logic_lly + $pin_inset}]
set band_high [expr {$logic_ury - $pin_inset}]

set west_ports  {clk rst_n coef_valid coef_ready coef_data* coef_side* scan_en test_mode scan_in*}
set east_ports  {m_axis_* scan_out*}
set north_ports {axil_clk axil_rst_n s_axil_* irq}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports $pattern]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names $west_ports] \
    -region [format "left:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names [port_names $east_ports] \
    -region [format "right:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names [port_names $north_ports] \
    -region [format "top:%.3f-%.3f" [expr {$corridor_llx + $pin_inset}] [expr {$corridor_urx - $pin_inset}]]

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

# ----------------------------------------------------------------------------
# Pins of release 1.0
# ----------------------------------------------------------------------------
# Chip integration keeps the abstract of release 1.0, so each signal port is
# put back where the 1.0 abstract has it (PIN_TABLE). The sides above still
# stand for a port that the table lacks, and the floorplan check reads them.
set channel [open $::env(PIN_TABLE)]
set pin ""
set placed 0
foreach line [split [read $channel] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        PIN   { set pin [lindex $words 1]; set layer ""; set use "" }
        USE   { set use [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$use ne "SIGNAL"} continue
            lassign [lrange $words 1 4] x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
        }
    }
}
close $channel
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "pins: $placed pins from $::env(PIN_TABLE), for $ports ports"
}
