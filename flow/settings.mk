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
export SLVT_SHARE_MAX   := 28
export SYNTH_EFFORT     := medium
export SYNTH_LEAK_PRICE := 0.04

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION := 0.56
export ASPECT_WIDTH     := 2
export ASPECT_HEIGHT    := 3
export CORE_MARGIN      := 2.16
export MACRO_BAND       := 84.0
export PAIR_CHANNEL     := 8.0
export MACRO_HALO       := 1.0
export PAIR_GAP         := 2.0
export PIN_CORRIDOR     := 14.0
export TAP_CELL         := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     := 25
export PIN_LAYER_HOR    := M4
export PIN_LAYER_VER    := M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export M8_STRAP_WIDTH   := 1.6
export M8_STRAP_PITCH   := 25.0
export M9_STRAP_WIDTH   := 1.0
export M9_STRAP_PITCH   := 5.4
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
export HOLD_MARGIN       := 0
