# ============================================================================
# mutants.mk : hand mutants of the counter logic
# ============================================================================

MUTANT_PATCHES   ?= tests/cases/mutants
MUTANT_SURVIVORS ?= $(MUTANT_PATCHES)/survivors
MUTANT_OUT       ?= build/mutants
MUTANT_JOBS      ?= 3
MUTANT_MODELS    := sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/ICGx2_ASAP7_75t_L.v \
                    sim/INVx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v

# The bench is built with Verilator, as the sign-off bench check builds it.
# The C++ is compiled without optimisation, since the bench's one large
# function takes minutes at -O1 and every run still ends within a few
# seconds.
MUTANT_BUILD     ?= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 4
MUTANT_RUN_ARGS  ?= +verilator+seed+1

.PHONY: hand-mutants

# ----------------------------------------------------------------------------
# Hand mutants
# ----------------------------------------------------------------------------
# Each patch is applied to its own copy of rtl/ and must fail at least one
# run of the bench. The unmutated copy runs first and must pass every run.
hand-mutants:
	python3 scripts/hand_mutants.py --design $(DESIGN_JSON) --patches $(MUTANT_PATCHES) --survivors $(MUTANT_SURVIVORS) \
	    --out $(MUTANT_OUT) --build '$(MUTANT_BUILD)' --run-args '$(MUTANT_RUN_ARGS)' --models $(MUTANT_MODELS) \
	    --jobs $(MUTANT_JOBS)
