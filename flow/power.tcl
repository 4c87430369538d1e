# ============================================================================
# power.tcl : M1/M2 rails, M8/M9 straps, macro connections
# ============================================================================
# Signals keep M1 to M7. The straps stand on M8 (horizontal) and M9
# (vertical) only, joined to the rails and the macros' M4 pins by stacks.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and M9 straps
# ----------------------------------------------------------------------------
# M9 repeats every 5.4 um, so that each 8-um pin channel between two macros
# has a VDD and a VSS strap over its rails. Straps of 1 um and more need 1 um
# of spacing on M9. They stand 0.3 um west of the quarter pitch, where 1.6-um
# straps routed clean.
set m9_width $::env(M9_STRAP_WIDTH)
set m9_pitch $::env(M9_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $::env(M9_STRAP_OFFSET) \
    -spacing [expr {$m9_pitch / 2 - $m9_width}]

# Stacks to the rails stay at minimum width between M3 and M8, so that they
# take few signal tracks. Cut pitches keep V6 and V8 within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 2 \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------
# The grid builder makes no stack between M2 and M9 across M8 straps of the
# same grid, and then leaves the rails unconnected (PDN-0179). The M8 straps
# are therefore a grid of their own, built after the stacks, and each one
# runs midway between two rails, clear of the stacks on both. They cross the
# macro bands unbroken, so that current spreads sideways over the macros.
set m8_width $::env(M8_STRAP_WIDTH)
set m8_pitch $::env(M8_STRAP_PITCH)

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$row_height / 2}] \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro grid blocks the straps of the other grids over its macros, so the
# macros are joined in a second pass, to the straps already built. Stacks to
# M4 pins under an M8 strap of the other net are left out.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $wide $narrow] \
    -orient {R0 MY MX R180} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.078 0.078} -max_columns 6 \
    -min_width_layers {M5 M6 M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Straps over the sign macros
# ----------------------------------------------------------------------------
# With one M9 strap of a net over a sign macro the drop at its pins passed
# the limit, so fewer than two of either net stops the flow here.
set minimum_straps 2
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $narrow} continue
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set count 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
                if {[$shape getDY] <= [$shape getDX]} continue
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                if {$centre >= [$box xMin] && $centre <= [$box xMax]} { incr count }
            }
        }
        puts [format "power: %s has %d %s straps on M9" [$inst getName] $count $net_name]
        if {$count < $minimum_straps} {
            error "power: [$inst getName] has $count $net_name straps on M9, fewer than $minimum_straps"
        }
    }
}
