# ============================================================================
# seeds.mk : every bench test over a range of seeds
# ============================================================================

SEEDS     ?= 1-64
SEED_JOBS ?= 12
SEED_OUT  ?= build/seeds

# The script fills in {top}, {timescale} and {obj} from design.json and
# expects the binary at {obj}/bench.
SEED_BUILD = $(MUTANT_BUILD) --top-module {top} --timescale {timescale} --Mdir {obj} -o bench

.PHONY: seeds

# ----------------------------------------------------------------------------
# Seed table
# ----------------------------------------------------------------------------
# Run by hand and kept out of CI, because a build and 768 runs take about
# 5 minutes. The tests and their plusargs are read from design.json when the
# target runs.
seeds:
	python3 scripts/seed_table.py --design $(DESIGN_JSON) --out $(SEED_OUT) --seeds '$(SEEDS)' --jobs $(SEED_JOBS) \
	    --build '$(SEED_BUILD)' --models $(MUTANT_MODELS) --run-args '$(MUTANT_RUN_ARGS)'
