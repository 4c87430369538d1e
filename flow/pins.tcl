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
