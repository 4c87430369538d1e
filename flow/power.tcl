# ============================================================================
# power.tcl : M1/M2 rails, M8/M9 straps, macro connections
# ============================================================================
# Signals keep M1 to M7; the straps stand on M8 (horizontal) and M9
# (vertical) only, joined to the rails and the macros' M4 pins by stacks.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 repeats every 5.4 um, so that each 8-um pin channel between two macros
# has a VDD and a VSS strap over its rails.
set m8_width $::env(M8_STRAP_WIDTH)
set m8_pitch $::env(M8_STRAP_PITCH)
set m9_width $::env(M9_STRAP_WIDTH)
set m9_pitch $::env(M9_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
    -spacing [expr {$m9_pitch / 2 - $m9_width}]

# Stacks to the rails stay at minimum width between M3 and M8, so that they
# take few signal tracks. Cut pitches keep V6 and V8 within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 2 \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The M8 straps run over the macro bands only: over the rows, a horizontal
# layer under M9 leaves the rails between its straps without a via stack,
# and the grid builder refuses that.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $wide $narrow] \
    -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.078 0.078} -max_columns 2 \
    -min_width_layers {M5 M6 M7 M8}

pdngen
