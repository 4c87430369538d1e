# ============================================================================
# tools.mk : tool command lines of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_RUN     = gatesyn tools/synth.tcl
SYNTH_REF_RUN = gatesyn ref --top $(DESIGN_NAME) --threads $(THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Every layout step is a plain OpenROAD script; the router reads it as is.
LAYOUT_RUN    = laypnr -no_init -no_splash -threads $(THREADS) -exit

# The router's overflow, read from its closing congestion report
GRT_OVERFLOW_RUN = python3 tools/route_overflow.py

# Pictures come from the open tool, which the router cannot stand in for.
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
# A picture that marks selected cells needs the window's code, off screen.
VIEWER_GUI_RUN = $(VIEWER_RUN) -gui

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# A second timer reads the hand-off SDC, so that no file passes only in the
# tool that wrote it.
TIMER_RUN     = sta -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_RUN     = eqcheck
EQUIV_JOB     = python3 tools/eqcheck_job.py
EQUIV_HOOK    = tools/eqcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF_RUN   = signoff run

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four-state event simulation; exits 1 on $$error.
SIM_RUN       = poppy sim

# Gate-level runs start from X on the kit's cell models, with their timing
# paths and checks off: $(call SIM_NETLIST_RUN,TOP,INCLUDE_DIR,FILE_LISTS).
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify --seed 1 --top $(1) +incdir+$(2) $(addprefix -f ,$(3))

# The seed table compiles and runs the bench in one call for each run, with
# the compile kept in a shared cache. SIM_SEED seeds the bench's processes
# other than the one that +seed reseeds, so it is held fixed across a table.
SIM_SEED      ?= 1
SIM_SEED_RUN  = $(SIM_RUN) --top {top} --timescale {timescale} --seed $(SIM_SEED) --threads 1 --cache {cache}
