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

.PHONY: hand-mutants flags-long

# ----------------------------------------------------------------------------
# Long overflow runs
# ----------------------------------------------------------------------------
# Tests of the bench that design.json leaves out, since they bring counters
# past 0xFFFF and take minutes. Each runs with seed 1.
FLAGS_LONG_OUT  ?= build/flags_long
FLAGS_LONG_RUNS ?= overflow_frame_err overflow_reset_lost overflow_packets overflow_reset_close

FLAGS_LONG_BENCH   = python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)"))["bench"][sys.argv[1]]; \
                     print(value if isinstance(value, str) else " ".join(value))'
FLAGS_LONG_TOP     = $(shell $(FLAGS_LONG_BENCH) top)
FLAGS_LONG_FILES   = $(shell $(FLAGS_LONG_BENCH) files)
FLAGS_LONG_INC     = $(shell $(FLAGS_LONG_BENCH) inc)
FLAGS_LONG_SCALE   = $(shell $(FLAGS_LONG_BENCH) timescale)
FLAGS_LONG_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

$(FLAGS_LONG_OUT)/obj/bench: $(RTL_FILES) $(FLAGS_LONG_FILES) $(wildcard $(addsuffix /*.svh,$(FLAGS_LONG_INC))) \
                             $(MUTANT_MODELS) $(DESIGN_JSON)
	rm -rf $(FLAGS_LONG_OUT)/obj
	mkdir -p $(FLAGS_LONG_OUT)
	$(MUTANT_BUILD) --top-module $(FLAGS_LONG_TOP) --timescale $(FLAGS_LONG_SCALE) --Mdir $(FLAGS_LONG_OUT)/obj -o bench \
	    $(addprefix +incdir+,$(FLAGS_LONG_INC)) $(MUTANT_MODELS) $(RTL_FILES) $(FLAGS_LONG_FILES) \
	    > $(FLAGS_LONG_OUT)/build.log 2>&1 || { tail -20 $(FLAGS_LONG_OUT)/build.log; exit 1; }

# A run passes as in the bench check: a zero exit, no BENCH FAIL or
# simulator error, and BENCH PASS as the last line before the closing report.
flags-long-%: $(FLAGS_LONG_OUT)/obj/bench
	start=$$(date +%s); \
	status=0; \
	$< $(MUTANT_RUN_ARGS) +test=$* +seed=1 +period_ns=$(FLAGS_LONG_PERIOD) > $(FLAGS_LONG_OUT)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v '^- ' $(FLAGS_LONG_OUT)/$*.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -Eq '^(BENCH FAIL|%Error|%Fatal|.*Assertion failed)' $(FLAGS_LONG_OUT)/$*.log; then \
	    grep -E '^(ERROR|BENCH|%)' $(FLAGS_LONG_OUT)/$*.log | head -20; \
	    echo "flags-long: $* fails after $$seconds s, see $(FLAGS_LONG_OUT)/$*.log"; exit 1; fi; \
	echo "flags-long: $* passes, $$(grep -o '^$*: [0-9]* cycles' $(FLAGS_LONG_OUT)/$*.log | cut -d' ' -f2) cycles, $$seconds s"

# The runs go side by side, since the longest takes about five minutes.
flags-long: $(FLAGS_LONG_OUT)/obj/bench
	$(MAKE) --no-print-directory -j 4 $(addprefix flags-long-,$(FLAGS_LONG_RUNS))

# ----------------------------------------------------------------------------
# Hand mutants
# ----------------------------------------------------------------------------
# Each patch is applied to its own copy of rtl/ and must fail at least one
# run of the bench: the design.json runs, then the long runs. The unmutated
# copy runs first and must pass every run.
HAND_MUTANT_EXTRA_RUNS    ?= $(FLAGS_LONG_RUNS)
HAND_MUTANT_EXTRA_TIMEOUT ?= 1800

hand-mutants:
	python3 scripts/hand_mutants.py --design $(DESIGN_JSON) --patches $(MUTANT_PATCHES) --survivors $(MUTANT_SURVIVORS) \
	    --out $(MUTANT_OUT) --build '$(MUTANT_BUILD)' --run-args '$(MUTANT_RUN_ARGS)' --models $(MUTANT_MODELS) \
	    --jobs $(MUTANT_JOBS) $(foreach test,$(HAND_MUTANT_EXTRA_RUNS),--extra-run '+test=$(test) +seed=1') \
	    --extra-run-timeout $(HAND_MUTANT_EXTRA_TIMEOUT)
