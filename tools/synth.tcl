# ============================================================================
# synth.tcl : gatesyn script for sourwood_xse
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set stages   $::env(SYNTH_STAGES)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# Macros come last, since the first library sets the units.
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# Enables shared by enough bits become gates of the RTL's own gate cell,
# which the bar on ICG cells above otherwise covers.
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that sign-off's RTL comparison can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Flavour mix: a higher price on leakage keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

report_results                       > $reports/synth_results.txt
report_cell_usage                    > $reports/synth_cells.txt
report_design_area                   > $reports/synth_area.txt
report_checks -path_count 20 -digits 1 > $reports/synth_paths.txt

write_netlist $netlist
