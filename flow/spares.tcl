# ============================================================================
# spares.tcl : spare-cell groups for metal-only changes
# ============================================================================

# Every row site must lie within the reach less a margin of a group point.
# The margin covers the spread of a group over two rows and the moves of
# legal placement, which come after this step. The lattice pitch is 1 um
# under that radius, because a lattice that tiles exactly leaves no room for
# moving its points onto rows.
proc insert_spare_groups {{margin 4.0}} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set prefix $::env(SPARE_PREFIX)
    set reach  $::env(SPARE_REACH)
    set radius [um [expr {$reach - $margin}]]
    set pitch  [expr {$radius - [um 1.0]}]

    # ------------------------------------------------------------------------
    # Masters
    # ------------------------------------------------------------------------
    set masters {}
    foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        dict set masters $name $master
    }
    set tie_low  [dict get $masters $::env(SPARE_TIE_LOW)]
    set tie_high [dict get $masters $::env(SPARE_TIE_HIGH)]

    # Two lines of cells, split near half the total width
    set total 0
    foreach name $::env(SPARE_CELLS) { incr total [[dict get $masters $name] getWidth] }
    set lines {{} {}}
    set widths {0 0}
    foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)] {
        set line [expr {[lindex $widths 0] < $total / 2 ? 0 : 1}]
        lset lines $line [concat [lindex $lines $line] [list $name]]
        lset widths $line [expr {[lindex $widths $line] + [[dict get $masters $name] getWidth]}]
    }
    set half_width [expr {max([lindex $widths 0], [lindex $widths 1]) / 2}]

    # ------------------------------------------------------------------------
    # Rows and macros
    # ------------------------------------------------------------------------
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
                          [[$row getSite] getWidth] [$row getOrient]]
    }
    set rows [lsort -integer -index 2 [lsort -integer -index 0 $rows]]
    if {![llength $rows]} { error "spares: no placement rows" }
    set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 2]}]

    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }

    set core [$block getCoreArea]
    set core_x0 [$core xMin]
    set core_y0 [$core yMin]
    set core_x1 [$core xMax]
    set core_y1 [$core yMax]

    # ------------------------------------------------------------------------
    # Lattice
    # ------------------------------------------------------------------------
    # Points beyond the core are clamped onto its edge, which never moves a
    # point away from a core site. A point over a macro or off every row
    # moves to the nearest row, unless a kept point lies within half a pitch
    # or the move is longer than the radius.
    set points {}
    set moved {}
    set columns [expr {int(ceil(double($core_x1 - $core_x0) / $pitch))}]
    set layers  [expr {int(ceil(double($core_y1 - $core_y0) / $pitch))}]
    for {set j 0} {$j <= $layers} {incr j} {
        for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
            set x [expr {min($core_x0 + $i * $pitch, $core_x1)}]
            set y [expr {min($core_y0 + $j * $pitch, $core_y1)}]
            set row [spare_row_at $rows $x $y $half_width]
            if {$row ne "" && ![spare_inside $macros $x $y]} {
                lappend points [list [spare_clamp $row $x $half_width] [lindex $row 2]]
                continue
            }
            set snapped [spare_snap $rows $x $y $half_width]
            lassign $snapped sx sy
            set distance [expr {abs($sx - $x) + abs($sy + $row_height / 2 - $y)}]
            if {$distance <= $radius} { lappend moved [list $sx $sy $distance] }
        }
    }
    foreach point [lsort -integer -index 2 $moved] {
        lassign $point x y
        set near 0
        foreach kept $points {
            if {abs([lindex $kept 0] - $x) + abs([lindex $kept 1] - $y) < $pitch / 2} { set near 1 }
        }
        if {!$near} { lappend points [list $x $y] }
    }
    set lattice_count [llength $points]

    # ------------------------------------------------------------------------
    # Gaps
    # ------------------------------------------------------------------------
    # Rows are walked south to north. A new group goes half a radius east
    # and north of the first site left uncovered, when a row there takes
    # it, so that it also covers the rows above.
    foreach row $rows {
        while {[set site [spare_first_uncovered $row $points $radius]] ne ""} {
            lassign $site x y
            set point ""
            foreach offset [list [list [expr {$radius / 2}] [expr {$radius / 2}]] \
                                [list [expr {$radius / 2}] 0] {0 0}] {
                lassign $offset dx dy
                set candidate [spare_snap $rows [expr {$x + $dx}] [expr {$y + $dy}] $half_width]
                if {$candidate eq ""} continue
                lassign $candidate cx cy
                set cy [expr {$cy + ([lindex $row 3] - [lindex $row 2]) / 2}]
                if {abs($cx - $x) + abs($cy - $y) <= $radius} {
                    set point [list $cx [lindex $candidate 1]]
                    break
                }
            }
            if {$point eq "" || $point in $points} {
                error "spares: no group place for the site at ([dbu $x], [dbu $y])"
            }
            lappend points $point
        }
    }

    # ------------------------------------------------------------------------
    # Instances
    # ------------------------------------------------------------------------
    set groups {}
    set area 0
    set count 0
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
        lassign $point x y
        set group [format "%sg%03d" $prefix [llength $groups]]
        set row [spare_row_at $rows $x $y 0]
        set height [expr {[lindex $row 3] - [lindex $row 2]}]

        set low  [odb::dbNet_create $block ${group}_lo]
        set high [odb::dbNet_create $block ${group}_hi]

        # Second line on the row above, or below at the top of a stack
        set rows_used [list $row]
        set above [spare_row_at $rows $x [expr {$y + $height}] $half_width]
        set below [spare_row_at $rows $x [expr {$y - $height}] $half_width]
        lappend rows_used [expr {$above ne "" ? $above : ($below ne "" ? $below : $row)}]

        set cells {}
        set roles {}
        set members {}
        foreach line {0 1} {
            set line_row [lindex $rows_used $line]
            lassign $line_row row_x0 row_x1 row_y0 row_y1 site orient
            set cursor [expr {$x - [lindex $widths $line] / 2}]
            set cursor [expr {$row_x0 + (($cursor - $row_x0) / $site) * $site}]
            foreach name [lindex $lines $line] {
                set master [dict get $masters $name]
                if {$master eq $tie_low} {
                    set inst_name ${group}_tielo
                } elseif {$master eq $tie_high} {
                    set inst_name ${group}_tiehi
                } else {
                    regexp {^([A-Za-z]+[0-9]*)x} $name -> role
                    set role [string tolower $role]
                    set index [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
                    dict set roles $role [expr {$index + 1}]
                    set inst_name ${group}_${role}_$index
                }
                set inst [odb::dbInst_create $block $master $inst_name]
                if {$inst eq "NULL"} { error "spares: cannot create $inst_name" }
                $inst setOrient $orient
                $inst setLocation $cursor $row_y0
                $inst setPlacementStatus PLACED
                spare_join_region $block $inst
                lappend members $inst
                incr cursor [$master getWidth]
                incr area [expr {[$master getWidth] * [$master getHeight]}]
                incr count
                lappend cells [list $inst_name $name]

                # NAND and OAI inputs are tied high and all others low, so
                # both constants are at hand in every group.
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {$master eq $tie_low}  { $iterm connect $low }
                        if {$master eq $tie_high} { $iterm connect $high }
                        continue
                    }
                    if {[regexp {^(NAND|OAI)} $name]} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
            }
        }

        # The kit refuses connections to a dont_touch instance, so the mark
        # comes last.
        foreach object [concat $members [list $low $high]] { $object setDoNotTouch 1 }
        lappend groups [list $group [dbu $x] [dbu [expr {$y + $height / 2}]] $cells]
    }
    global_connect

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------
    file mkdir $::reports
    set json [open $::reports/spares.json w]
    set text [open $::reports/spares.txt w]
    set entries {}
    foreach group $groups {
        lassign $group name x y cells
        set members {}
        foreach cell $cells {
            lappend members [format {{"name": "%s", "master": "%s"}} {*}$cell]
        }
        lappend entries [format "  {\"name\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"cells\": \[\n    %s\n  \]}" \
                             $name $x $y [join $members ",\n    "]]
        puts $text [format "%-12s %9.3f %9.3f  %2d cells" $name $x $y [llength $cells]]
    }
    puts $json "\[\n[join $entries ",\n"]"
    puts $json "\]"
    close $json
    close $text

    set area_um2 [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "spares: %d groups (%d on the lattice, %d in gaps), %d cells, %.2f um2, radius %.2f um" \
              [llength $groups] $lattice_count [expr {[llength $groups] - $lattice_count}] \
              $count $area_um2 [dbu $radius]]
    return [llength $groups]
}

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------
# A spare cell that lands in a placement region (regions.tcl) joins the
# region's group, since legal placement moves other cells out of a region.
proc spare_join_region {block inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
        foreach rect [$region getBoundaries] {
            if {$x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} continue
            set groups [$region getGroups]
            if {![llength $groups]} continue
            [lindex $groups 0] addInst $inst
            return
        }
    }
}

proc spare_inside {macros x y} {
    foreach macro $macros {
        lassign $macro x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Row holding (x, y) with room for a group of the given half width
proc spare_row_at {rows x y half_width} {
    foreach row $rows {
        lassign $row x0 x1 y0 y1
        if {$y < $y0 || $y >= $y1} continue
        if {$x1 - $x0 < 2 * $half_width} continue
        if {$x >= $x0 && $x <= $x1} { return $row }
    }
    return ""
}

proc spare_clamp {row x half_width} {
    lassign $row x0 x1
    return [expr {min(max($x, $x0 + $half_width), $x1 - $half_width)}]
}

# Nearest row position to (x, y) as {x row_bottom}
proc spare_snap {rows x y half_width} {
    set best ""
    set best_distance ""
    foreach row $rows {
        lassign $row x0 x1 y0 y1
        if {$x1 - $x0 < 2 * $half_width} continue
        set cx [spare_clamp $row $x $half_width]
        set distance [expr {abs($cx - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $cx $y0]
            set best_distance $distance
        }
    }
    return $best
}

# Centre of the westmost site of a row that no point reaches, or ""
proc spare_first_uncovered {row points radius} {
    lassign $row x0 x1 y0 y1 site
    set y [expr {($y0 + $y1) / 2}]
    set spans {}
    foreach point $points {
        lassign $point px py
        set reach [expr {$radius - abs($py + ($y1 - $y0) / 2 - $y)}]
        if {$reach < 0} continue
        lappend spans [list [expr {$px - $reach}] [expr {$px + $reach}]]
    }
    set x [expr {$x0 + $site / 2}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $x} break
        if {$x <= $to} { set x [expr {$x + (($to - $x) / $site + 1) * $site}] }
    }
    if {$x < $x1} { return [list $x $y] }
    return ""
}
