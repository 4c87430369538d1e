# ============================================================================
# sourwood_xse.sdc : clocks, port budgets and modes of sourwood_xse
# ============================================================================
# Units are the kit's: ps and fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# func and shift are the sign-off modes. The layout flow runs as "layout":
# func clocks with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(XSE_SDC_MODE)]} {
    set mode $::env(XSE_SDC_MODE)
} else {
    set mode layout
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# One layout serves two grades (specification section 6.1): the core clock at
# 1 GHz or at 900 MHz, axil_clk at half of it. Each sign-off configuration
# names its grade in XSE_GRADE; the layout flow, which names none, runs at
# 1 GHz. Port budgets, uncertainty and derates are the same in both.
if {[info exists ::XSE_GRADE]} {
    set grade $::XSE_GRADE
} elseif {[info exists ::env(XSE_GRADE)]} {
    set grade $::env(XSE_GRADE)
} else {
    set grade 1ghz
}
switch -- $grade {
    1ghz    { set func_core_period 1000; set func_axil_period 2000 }
    900mhz  { set func_core_period 1111; set func_axil_period 2222 }
    default { error "sourwood_xse.sdc: XSE_GRADE is $grade, not 1ghz or 900mhz" }
}

if {$mode eq "shift"} {
    set core_period 10000
    set axil_period 10000
} else {
    set core_period $func_core_period
    set axil_period $func_axil_period
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axil_clk is clk divided by two outside the block, rising edges aligned, so
# the two are timed together as one synchronous system.
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -setup 67 [get_clocks axil_clk]
set_clock_uncertainty -hold  10 [get_clocks {clk axil_clk}]

# The two clocks arrive on separate ports with up to 20 ps of skew either way,
# which the specification allows the gateway's clock unit. Paths between them
# carry that skew on top of the capturing clock's own uncertainty.
set_clock_uncertainty -from clk      -to axil_clk -setup 87
set_clock_uncertainty -from axil_clk -to clk      -setup 53
set_clock_uncertainty -from clk      -to axil_clk -hold  30
set_clock_uncertainty -from axil_clk -to clk      -hold  30

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode: no shift, reset synchronizers in use.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode: chains shift, resets come straight from the pins.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}
# Layout: the reset bypass is held off, since its pin-to-every-flop path
# exists only in test and would otherwise be repaired at the core period.
if {$mode eq "layout"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

if {$mode eq "shift"} {
    set coef_budget   5000
    set stream_budget 5000
    set axil_budget   5000
    set other_budget  5000
} else {
    set coef_budget   450
    set stream_budget 610
    set axil_budget   1100
    set other_budget  610
}

# coefficient link, clk
set coef_inputs [get_ports {coef_valid coef_data[*] coef_side[*]}]
set_input_delay  {*}$core_clock -max $coef_budget $coef_inputs
set_input_delay  {*}$core_clock -min 0            $coef_inputs
set_output_delay {*}$core_clock -max $coef_budget [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0            [get_ports coef_ready]

# output stream, clk
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*]}]
set_input_delay  {*}$core_clock -max $stream_budget [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0              [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0              $stream_outputs

# register bank, axil_clk
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}$axil_clock -max $axil_budget $axil_inputs
set_input_delay  {*}$axil_clock -min 0            $axil_inputs
set_output_delay {*}$axil_clock -max $axil_budget $axil_outputs
set_output_delay {*}$axil_clock -min 0            $axil_outputs

# test ports: chain 7 holds the axil_clk registers
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max $other_budget $core_test_inputs
set_input_delay  {*}$core_clock -min 0             $core_test_inputs
set_input_delay  {*}$axil_clock -max $other_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$axil_clock -min 0             [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $other_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0             $core_scan_outputs
set_output_delay {*}$axil_clock -max $other_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axil_clock -min 0             [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and axil_rst_n are asserted and released at any time and sampled by
# the two-flop synchronizers. Their paths keep a bound of one core period from
# the pin, and have no hold check. The zero input delay only gives the pins an
# arrival for that bound to count from.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
