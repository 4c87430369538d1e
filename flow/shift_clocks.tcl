# ============================================================================
# shift_clocks.tcl : clock reach of every register clock pin
# ============================================================================

# Counts the register clock pins that a rising clock edge reaches, against
# every one whose net is not tied off, and stops the session on a gap. Only
# the rising edge counts, because OpenSTA drops it at a clock gate whose SE
# or ENA is held at 1 and still passes the falling one.
proc require_clocked_sinks {name} {
    set registers [all_registers -clock_pins]
    set tied 0
    set missing {}
    foreach pin $registers {
        if {[get_property $pin arrival_max_rise] ne "-INF"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr tied
        } else {
            lappend missing [get_full_name $pin]
        }
    }

    set expected [expr {[llength $registers] - $tied}]
    set clocked  [expr {$expected - [llength $missing]}]
    set line "clocked sinks $clocked of $expected registers ($tied tied off)"
    puts "$name: $line"
    if {[llength $missing]} {
        error "$name: $line, unclocked such as [lrange $missing 0 4]"
    }
    return $line
}
