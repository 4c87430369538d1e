# ============================================================================
# macros.tcl : SRAM pairs in the north and south bands
# ============================================================================
# A pair is two macros around a shared pin channel: the west one mirrored
# (MY, pins on its east edge), the east one upright (R0, pins on its west edge).
# The read ports lie in the lower 37 um of a macro's pin edge. South-band pairs
# are turned upside down (R180 and MX) so that their read ports, capture
# registers and read select face the logic band; upright, the select sat at
# the channels' south ends and its wires between pairs overflowed there.

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

set wide   fakeram_256x128
set narrow fakeram7_256x32

# Pairs as {name west east}, west to east within each band.
set data_pairs {}
foreach half {0 1} {
    foreach bank {0 1} {
        lappend data_pairs [list data_h${half}_b${bank} \
            [find_macro $wide "u_data_h${half}_b${bank}_w0\\W+u_macro\$"] \
            [find_macro $wide "u_data_h${half}_b${bank}_w1\\W+u_macro\$"]]
    }
}
set line_pair [list prev \
    [find_macro $wide "u_line_above\\W+u_prev_w0\\W+u_macro\$"] \
    [find_macro $wide "u_line_above\\W+u_prev_w1\\W+u_macro\$"]]
set count_pairs {}
foreach half {0 1} {
    lappend count_pairs [list count_h${half} \
        [find_macro $wide "u_count_h${half}_w0\\W+u_macro\$"] \
        [find_macro $wide "u_count_h${half}_w1\\W+u_macro\$"]]
}
set sign_pair [list sign \
    [find_macro $narrow "u_sign_h0\\W+u_macro\$"] \
    [find_macro $narrow "u_sign_h1\\W+u_macro\$"]]

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 16} {
    error "macros: the netlist holds $macro_count macros, 16 expected"
}

# ----------------------------------------------------------------------------
# Band arithmetic
# ----------------------------------------------------------------------------
set channel  $::env(PAIR_CHANNEL)
set gap      $::env(PAIR_GAP)
set band     $::env(MACRO_BAND)
set corridor $::env(PIN_CORRIDOR)

proc pair_width {pair} {
    set west [dbu [[[lindex $pair 1] getMaster] getWidth]]
    set east [dbu [[[lindex $pair 2] getMaster] getWidth]]
    return [expr {$west + $::channel + $east}]
}

proc row_width {pairs} {
    set width 0.0
    foreach pair $pairs { set width [expr {$width + [pair_width $pair]}] }
    return [expr {$width + $::gap * max(0, [llength $pairs] - 1)}]
}

# The south band holds the four data pairs; if the core is too narrow, the
# last one moves into the north band, between the corridor and the sign pair.
set south_pairs $data_pairs
set moved_pairs {}
set south_need  [row_width $south_pairs]
set west_group  [concat [list $line_pair] $count_pairs]
set north_need  [expr {[row_width $west_group] + $corridor + [pair_width $sign_pair]}]

puts [format "width check: south band needs %.2f um of a %.2f um core" $south_need $core_width]
if {$south_need > $core_width} {
    set moved_pairs [lrange $data_pairs end end]
    set south_pairs [lrange $data_pairs 0 end-1]
    set south_need  [row_width $south_pairs]
    set north_need  [expr {$north_need + [pair_width [lindex $moved_pairs 0]] + $gap}]
    puts [format "width check: one data pair moves north, which then needs %.2f um" $north_need]
}
puts [format "width check: north band needs %.2f um of a %.2f um core" $north_need $core_width]
if {$south_need > $core_width || $north_need > $core_width} {
    error [format "macros: core of %.2f um is too narrow (south %.2f um, north %.2f um)" \
        $core_width $south_need $north_need]
}
if {2 * $band >= $core_height} {
    error [format "macros: core of %.2f um is too low for two %.1f um bands" $core_height $band]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_pair {pair x y {widening 0} {orients {MY R0}}} {
    lassign $pair name west east
    lassign $orients west_orient east_orient
    set west_width [dbu [[$west getMaster] getWidth]]
    set x [snap $x $::site_width $::core_llx]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orient
    set east_x [snap [expr {$x + $west_width + $::channel + $widening}] $::site_width $::core_llx]
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $east_orient
    foreach inst [list $west $east] { $inst setPlacementStatus FIRM }
}

# South band: flush with the core's bottom edge, spread over its width.
set south_y   $core_lly
# Half a micron stays free for the track snapping of place_macro.
set south_gap [expr {($core_width - $south_need - 0.5) / max(1, [llength $south_pairs] - 1) + $gap}]
set x $core_llx
foreach pair $south_pairs {
    place_pair $pair $x $south_y 0 {R180 MX}
    set x [expr {$x + [pair_width $pair] + $south_gap}]
}

# North band: line store and count pairs from the west, sign pair flush east
# and top, moved data pair west of it, the pin corridor in between.
set north_y [snap [expr {$core_ury - $band}] $row_height $core_lly]
set x $core_llx
foreach pair $west_group {
    place_pair $pair $x $north_y
    set x [expr {$x + [pair_width $pair] + $gap}]
}
set corridor_llx [expr {$x - $gap}]

set sign_height [dbu [[[lindex $sign_pair 1] getMaster] getHeight]]
set sign_x [expr {$core_urx - [pair_width $sign_pair] - 0.5}]

# Sign pair on the M9 strap grid
# A sign macro is narrower than two strap pitches, so its place on the grid
# decides whether one or two straps of a net cross it, and with one its
# supply drop passed the limit. The pair moves west, and its east macro a
# little further east, by the least that gives each macro two centre lines
# of each net. The centres follow the offsets that power.tcl gives pdngen.
set m9_pitch [expr {$::env(M9_STRAP_PITCH)}]
set strap_firsts [list [expr {$core_llx + $::env(M9_STRAP_OFFSET)}] \
    [expr {$core_llx + $::env(M9_STRAP_OFFSET) + $m9_pitch / 2}]]

proc straps_over {x width} {
    set least 1000
    foreach first $::strap_firsts {
        set first_k [expr {int(ceil(($x - $first) / $::m9_pitch - 1e-6))}]
        set last_k  [expr {int(floor(($x + $width - $first) / $::m9_pitch + 1e-6))}]
        set least [expr {min($least, $last_k - $first_k + 1)}]
    }
    return $least
}

set sign_width [dbu [[[lindex $sign_pair 1] getMaster] getWidth]]
set sign_widening ""
set steps [expr {int(ceil($m9_pitch / $site_width))}]
for {set west_step 0} {$west_step <= $steps && $sign_widening eq ""} {incr west_step} {
    set west_x [snap [expr {$sign_x - $west_step * $site_width}] $site_width $core_llx]
    if {[straps_over $west_x $sign_width] < 2} continue
    for {set east_step 0} {$east_step <= $west_step} {incr east_step} {
        set east_macro_x [snap [expr {$west_x + $sign_width + $channel + $east_step * $site_width}] \
            $site_width $core_llx]
        if {[straps_over $east_macro_x $sign_width] >= 2} {
            set sign_x $west_x
            set sign_widening [expr {$east_step * $site_width}]
            break
        }
    }
}
if {$sign_widening eq ""} {
    error "macros: no place for the sign pair gives each macro two M9 straps of each net"
}

set east_x $sign_x
foreach pair $moved_pairs {
    set east_x [expr {$east_x - $gap - [pair_width $pair]}]
    place_pair $pair $east_x $north_y
}
set corridor_urx $east_x
set corridor_width [expr {$corridor_urx - $corridor_llx}]
place_pair $sign_pair $sign_x [snap [expr {$core_ury - $sign_height}] $row_height $core_lly] $sign_widening

set logic_lly  [expr {$south_y + $band}]
set logic_ury  $north_y
set logic_band [expr {$logic_ury - $logic_lly}]
