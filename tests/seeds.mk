# ============================================================================
# seeds.mk : every bench test over a range of seeds
# ============================================================================

SEEDS     ?= 1-64
SEED_JOBS ?= 12
SEED_OUT  ?= build/seeds

# The script fills in {top}, {timescale} and {obj} from design.json and
# expects the binary at {obj}/bench.
SEED_BUILD = $(MUTANT_BUILD) --top-module {top} --timescale {timescale} --Mdir {obj} -o bench

.PHONY: seeds seeds-event seeds-event-listed

# ----------------------------------------------------------------------------
# Seed table
# ----------------------------------------------------------------------------
# Run by hand and kept out of CI, because a build and 768 runs take about
# 5 minutes. The tests and their plusargs are read from design.json when the
# target runs.
seeds:
	python3 scripts/seed_table.py --design $(DESIGN_JSON) --out $(SEED_OUT) --seeds '$(SEEDS)' --jobs $(SEED_JOBS) \
	    --build '$(SEED_BUILD)' --models $(MUTANT_MODELS) --run-args '$(MUTANT_RUN_ARGS)'

# ----------------------------------------------------------------------------
# Seed table under the event simulator
# ----------------------------------------------------------------------------
# The same runs, compiled and run in four states in one call each. The
# simulator's random generator is not Verilator's, and each process of the
# bench draws from its own, so a seed gives another scenario than in make seeds.
SEED_EVENT_OUT  ?= build/seeds_event
SEED_EVENT_JOBS ?= 8
SEED_TESTS      ?=

seeds-event:
	python3 scripts/seed_table.py --design $(DESIGN_JSON) --out $(SEED_EVENT_OUT)/table --seeds '$(SEEDS)' \
	    --jobs $(SEED_EVENT_JOBS) --command '$(SIM_SEED_RUN)' --cache $(SEED_EVENT_OUT)/cache --models $(MUTANT_MODELS) \
	    $(if $(SEED_TESTS),--tests $(SEED_TESTS))

# The design.json runs as written, with their seed lists
seeds-event-listed:
	python3 scripts/seed_table.py --design $(DESIGN_JSON) --out $(SEED_EVENT_OUT)/listed --as-listed \
	    --jobs $(SEED_EVENT_JOBS) --command '$(SIM_SEED_RUN)' --cache $(SEED_EVENT_OUT)/cache --models $(MUTANT_MODELS)
