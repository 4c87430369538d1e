# ============================================================================
# settings.mk : flow settings for sourwood_xse, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME      := sourwood_xse
export SDC_FILE         := constraints/sourwood_xse.sdc
export PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
export THREADS          := 8
# The layout flow times the 1 GHz grade, whatever the shell exports.
export XSE_GRADE        := 1ghz

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export KIT_MACRO_LIST   := fakeram_256x128 fakeram7_256x32
export WITHDRAWN_MACROS := fakeram7_256x256
export VT_FLAVOURS      := LVT SLVT RVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and SDF, ICG and the thin x1p/xp cells are barred
# as on the platform; instantiated clock gates are kept regardless.
export DONT_USE_CELLS   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
# Register enables shared by this many bits or more become clock gates of
# the RTL's own gate cell (specification section 6.4).
export CLOCK_GATE_CELL     := ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_BITS := 8
export SLVT_SHARE_MAX   := 28
export SYNTH_EFFORT     := medium
export SYNTH_LEAK_PRICE := 0.04

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION := 0.56
# Synthesized cell area at RTL freeze (r07), which fixes the outline
export FROZEN_CELL_AREA := 9079.345
export ASPECT_WIDTH     := 2
export ASPECT_HEIGHT    := 3
export CORE_MARGIN      := 2.16
export MACRO_BAND       := 84.0
# 11 um: 8 um channels overflowed at their mouths (run record r10)
export PAIR_CHANNEL     := 11.0
export MACRO_HALO       := 1.0
export PAIR_GAP         := 2.0
export PIN_CORRIDOR     := 14.0
# Capture registers of each data pair stay in its channel, from this depth
# below the band's edge, which covers the read ports, to this height above it
export CAPTURE_REGION_DEPTH := 38.0
export CAPTURE_REGION_TOP   := 4.0
# Rows above the inner data pairs kept free of placement for the read select
export SELECT_KEEPOUT_HEIGHT := 6.0
# Most fill, in percent, of as many rows again above them (run record r18)
export SELECT_SPREAD_DENSITY := 60
export TAP_CELL         := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     := 25
export MIN_ROW_WIDTH    := 5.0
export PIN_LAYER_HOR    := M4
export PIN_LAYER_VER    := M5
# Signal pins stand where the 1.0 abstract has them
export PIN_TABLE        := releases/1v0_pins.txt

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M8 straps run midway between two rails, so they stay under 0.15 um wide.
export M8_STRAP_WIDTH   := 0.12
export M8_STRAP_PITCH   := 1.08
export M9_STRAP_WIDTH   := 1.6
export M9_STRAP_PITCH   := 5.4
# A quarter pitch less 0.3 um, where 1.6-um straps routed clean
export M9_STRAP_OFFSET  := 1.05
export BUMP_PITCH       := 50.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PLACE_DENSITY     := 0.70
export PLACE_SEED        := 1
export SCAN_CHAINS       := 8
export SETUP_MARGIN      := 0
# The 1 GHz placement overflowed global routing by 3 tracks where AO32x1
# multiplexers packed densely (the line store's collect words, the data
# packer's merge window). A site of padding beside each spreads their pins,
# and placement judges routes against the reserve that the overflow gate
# uses, not against the raw tracks (run record r22).
export PLACE_PAD_MASTERS     := AO32x1_ASAP7_75t_*
export PLACE_PAD_SITES       := 1
export PLACE_ROUTING_RESERVE := 1
export PLACE_ROUTING_TARGET  :=
export HOLD_MARGIN       := 0

# Spare-cell groups for metal-only changes, within SPARE_REACH of every site
export SPARE_PREFIX      := spare_
export SPARE_REACH       := 25.0
export SPARE_CELLS       := SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                            NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
                            AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
export SPARE_TIE_LOW     := TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH    := TIEHIx1_ASAP7_75t_L

# Repair keeps the platform's bar on thin cells.
export LAYOUT_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
export CTS_WIRE_LAYER      := M5
export CTS_BUFFERS         := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER     := BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW        := 30
# Sign-off holds clock pins to 60 ps at TT, and the limit is given to the
# tree builder too. Clusters of 40 um took half the clock buffers of 30-um
# ones and put more register pairs on one leaf (run record r14).
export CTS_MAX_SLEW        := 50
export CTS_MAX_SINK_SLEW   := 60
export CTS_CLUSTER_SPAN    := 40
# Delay cell before a leaf that comes out early against a neighbour
export CTS_LEAF_DELAY_BUFFER := BUFx4_ASAP7_75t_SL
export CTS_SETUP_MARGIN    := 30
export CTS_HOLD_MARGIN     := 13
export HOLD_BUFFER_PERCENT := 20

# SRAM clock pins lead the registers of clk (specification section 6.4)
export SRAM_CLOCK_LEAD      := 40

# Registers that capture from data ports are built ahead of the mean where
# their setup slack at placement allows.
export INPUT_CLOCK_LEAD     := 20
export INPUT_CLOCK_SLACK    := 150

# The axil_clk tree is delayed at its root to the mean latency of clk.
export AXIL_DELAY_BUFFER    := BUFx4_ASAP7_75t_SL
export AXIL_CLOCK_TOLERANCE := 10


# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export MIN_CLOCK_LAYER    := M4
# M2 and M3 carry the access to the cells' M1 pins and keep a quarter of
# their tracks for it. M4 to M7 hold no cell pins, and the macros' pins on M4
# lie at the band edges only, so they keep 15% (run record r18).
export ROUTING_ADJUSTMENT       := 0.25
export ROUTING_ADJUSTMENT_UPPER := 0.15
export GRT_SETUP_MARGIN   := 30
export GRT_HOLD_MARGIN    := 13
export GRT_SLEW_MARGIN    := 10
# Setup slack kept when slack is given back for power; empty for none
export POWER_SETUP_MARGIN :=

# Tracks over the adjusted capacity in the router's closing report, and the
# share of gcells over capacity by the route guides, that stop the flow
# before detailed routing. Overflow goes on to detailed routing only while
# signoff/pending lists it as open under the key grt_overflow.
export GRT_MAX_OVERFLOW   := 0
export GRT_MAX_OVERFULL   := 8

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
export ROUTE_TIME_LIMIT := 3600
# The filler of a gap takes the flavour of the cells around it, so every
# flavour in use needs its own set.
FILL_KINDS              := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS       := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_KINDS)))

# ----------------------------------------------------------------------------
# Hold ECO on the routed database
# ----------------------------------------------------------------------------
# Hold slack kept at FF on extracted wires: the 13 ps kept at sign-off (10 ps
# that a chip's flat timing may take from a block and 3 ps for extraction),
# and 4 ps by which sign-off read less than the flow's own extraction on the
# 1 GHz layout, on register pairs launched behind a clock gate (4.7 ps on
# u_input.link_side[21] to frame_err_side[21], run record r22; 2 ps in run
# record r14). At 18 ps the ECO took the hold buffers over their bar.
export ECO_HOLD_MARGIN  := 17

# ----------------------------------------------------------------------------
# Routed checks
# ----------------------------------------------------------------------------
export UTILIZATION_MAX   := 70
# Hold buffers of every stage together, a quarter of release 1.0's 11,209
export HOLD_BUFFERS_MAX  := 2800

# Bars of the clock plan (specification section 6.4), at SS but for the
# least SRAM lead, which is at FF
export CLOCK_INSERTION_MAX  := 400
export CLOCK_SPREAD_MAX     := 100
export CLOCK_LEAF_SKEW_MAX  := 45
export CLOCK_LEAF_DISTANCE  := 30
export CLOCK_SRAM_LEAD_MAX  := 60
export CLOCK_SRAM_LEAD_MIN  := 20
export CLOCK_AXIL_OFFSET    := 40
