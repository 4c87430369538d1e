# ============================================================================
# Makefile : kit, synthesis and layout of sourwood_xse
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk
include tools/tools.mk
include tb/verify.mk
include tb/unit.mk
include tb/proof.mk

DESIGN_JSON    ?= design.json
PYTHON_EXE     ?= python3
# One layout is signed off at two speed grades: 1 GHz, the main one, which
# the flow runs at, and 900 MHz. Each configuration names its grade for the
# SDC (XSE_GRADE).
SIGNOFF_CONFIG     ?= signoff/$(DESIGN_NAME)_1ghz.toml
SIGNOFF_CONFIG_900 ?= signoff/$(DESIGN_NAME).toml
SIGNOFF_CONFIGS     = $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_900)
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS  ?=
BUILD          := build/$(DESIGN_NAME)
KIT            := build/kit
HASH           := $(BUILD)/hash
REPORTS        := $(BUILD)/reports
LOGS           := $(BUILD)/logs

export BUILD REPORTS

-include $(KIT)/kit.mk

RTL_FILES = $(shell python3 scripts/design_files.py $(DESIGN_JSON) files)

.PHONY: all kit synth floorplan place cts grt route eco gds views images paths routed-checks routed-faults signoff drc-seeds timing image equiv early checks check-faults ci-flow clean FORCE
all: place timing image checks equiv early

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage reruns only when the content of its inputs or settings changes:
# $(HASH)/NAME.sha is rewritten, and its date moves, only on a new sum.
define hashed
$(HASH)/$(1).sha: $(2) FORCE
	@mkdir -p $(HASH)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "hash: $(1) inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
$(eval $(call hashed,kit,scripts/make_kit.py,$(PLATFORM_DIR) $(KIT_MACRO_LIST) $(WITHDRAWN_MACROS) $(VT_FLAVOURS)))

kit: $(KIT)/kit.mk
$(KIT)/kit.mk: $(HASH)/kit.sha
	python3 scripts/make_kit.py --platform $(PLATFORM_DIR) --out $(KIT) \
	    --macros $(KIT_MACRO_LIST) --withdrawn $(WITHDRAWN_MACROS) --vts $(VT_FLAVOURS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_OUT := $(BUILD)/synth

$(eval $(call hashed,synth,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(SDC_FILE) $(KIT)/kit.mk,$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)))

synth: $(SYNTH_OUT)/synth.v
$(SYNTH_OUT)/synth.v: $(HASH)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no sources from $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(SYNTH_OUT) $(REPORTS) $(LOGS)
	rm -rf $(SYNTH_OUT)/stages
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SYNTH_NETLIST=$@.tmp.v SYNTH_STAGES=$(SYNTH_OUT)/stages \
	SYNTH_REPORTS=$(REPORTS) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS="$(filter-out $(KIT_MACRO_LIBS_SS),$(KIT_LIBS_SS))" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS_SS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	    $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	python3 scripts/check_withdrawn.py $@.tmp.v
	python3 scripts/cell_figures.py --netlist $@.tmp.v --libs $(KIT_LIBS_SS) --max-slvt $(SLVT_SHARE_MAX) \
	    --json $(REPORTS)/synth_figures.json
	mv $@.tmp.v $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call layout_step,NAME): runs flow/NAME.tcl and keeps its log.
define layout_step
	@mkdir -p $(REPORTS) $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(LOGS)/$(1).log; exit 1; }
	tools/check_log.sh $(LOGS)/$(1).log
endef

export SYNTH_NETLIST := $(SYNTH_OUT)/synth.v
LOAD_TCL := flow/load.tcl tools/layout_hooks.tcl

FLOORPLAN_WORDS := $(CAPTURE_REGION_DEPTH) $(CAPTURE_REGION_TOP) $(SELECT_KEEPOUT_HEIGHT) $(SELECT_SPREAD_DENSITY) $(CORE_UTILIZATION) $(FROZEN_CELL_AREA) $(ASPECT_WIDTH) $(ASPECT_HEIGHT) $(CORE_MARGIN) $(MACRO_BAND) $(PAIR_CHANNEL) \
                   $(MACRO_HALO) $(PAIR_GAP) $(PIN_CORRIDOR) $(TAP_CELL) $(TAP_DISTANCE) $(MIN_ROW_WIDTH) $(PIN_LAYER_HOR) \
                   $(PIN_LAYER_VER) $(M8_STRAP_WIDTH) $(M8_STRAP_PITCH) $(M9_STRAP_WIDTH) $(M9_STRAP_PITCH) $(M9_STRAP_OFFSET) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
$(eval $(call hashed,floorplan,$(SYNTH_OUT)/synth.v $(LOAD_TCL) flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/taps.tcl flow/power.tcl $(SDC_FILE) $(PIN_TABLE),$(FLOORPLAN_WORDS)))
$(eval $(call hashed,scan_swap,$(BUILD)/floorplan.odb $(LOAD_TCL) flow/scan_swap.tcl,))
$(eval $(call hashed,first_place,$(BUILD)/scan.odb $(LOAD_TCL) flow/first_place.tcl $(SDC_FILE),$(PLACE_DENSITY) $(PLACE_SEED)))
$(eval $(call hashed,scan_stitch,$(BUILD)/first_place.odb $(LOAD_TCL) flow/scan_stitch.tcl,$(SCAN_CHAINS)))
$(eval $(call hashed,place,$(BUILD)/stitched.odb $(LOAD_TCL) flow/place.tcl flow/spares.tcl $(SDC_FILE),$(PLACE_DENSITY) $(PLACE_SEED) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_DONT_USE) $(PLACE_PAD_MASTERS) $(PLACE_PAD_SITES) $(PLACE_ROUTING_RESERVE) $(PLACE_ROUTING_TARGET) \
    $(SPARE_PREFIX) $(SPARE_REACH) $(SPARE_CELLS) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH)))

CTS_WORDS := $(CTS_LEAF_DELAY_BUFFER) $(CLOCK_LEAF_DISTANCE) $(CTS_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_MAX_SINK_SLEW) $(CTS_CLUSTER_SPAN) $(CTS_SETUP_MARGIN) \
             $(CTS_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(SRAM_CLOCK_LEAD) $(INPUT_CLOCK_LEAD) $(INPUT_CLOCK_SLACK) $(AXIL_DELAY_BUFFER) $(AXIL_CLOCK_TOLERANCE) $(SPARE_PREFIX) $(SCAN_CHAINS)
$(eval $(call hashed,cts,$(BUILD)/placed.def $(LOAD_TCL) flow/cts.tcl flow/scan_order.tcl $(SDC_FILE),$(CTS_WORDS)))
$(eval $(call hashed,grt,$(BUILD)/cts.odb $(LOAD_TCL) flow/global_route.tcl $(SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(ROUTING_ADJUSTMENT_UPPER) $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(GRT_SLEW_MARGIN) $(HOLD_BUFFER_PERCENT) $(POWER_SETUP_MARGIN)))
$(eval $(call hashed,route,$(BUILD)/grt.odb $(LOAD_TCL) flow/detail_route.tcl $(SDC_FILE),$(ROUTE_TIME_LIMIT) $(FILL_CELLS)))
$(eval $(call hashed,eco,$(BUILD)/routed.odb $(LOAD_TCL) flow/eco_hold.tcl $(SDC_FILE),$(ECO_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(ROUTE_TIME_LIMIT) $(FILL_CELLS)))

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(HASH)/floorplan.sha
	$(call layout_step,floorplan)

$(BUILD)/scan.odb: $(HASH)/scan_swap.sha
	$(call layout_step,scan_swap)

$(BUILD)/first_place.odb: $(HASH)/first_place.sha
	$(call layout_step,first_place)

$(BUILD)/stitched.odb: $(HASH)/scan_stitch.sha
	$(call layout_step,scan_stitch)

place: $(BUILD)/placed.def
$(BUILD)/placed.def: $(HASH)/place.sha
	$(call layout_step,place)
	python3 scripts/check_withdrawn.py $(BUILD)/placed.def $(BUILD)/placed.v

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(HASH)/cts.sha
	$(call layout_step,cts)

grt: $(BUILD)/grt.odb
$(BUILD)/grt.odb: $(HASH)/grt.sha
	$(call layout_step,global_route)
$(BUILD)/grt.def: $(BUILD)/grt.odb

route: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(HASH)/route.sha $(REPORTS)/congestion.txt $(REPORTS)/grt_overflow.txt
	$(call layout_step,detail_route)

# Hold at FF on the routed, extracted wires, as an ECO of the routed database.
eco: $(BUILD)/final.def
$(BUILD)/final.def: $(HASH)/eco.sha
	$(call layout_step,eco_hold)
	cat $(REPORTS)/eco_hold.txt
	python3 scripts/check_withdrawn.py $(BUILD)/final.def $(BUILD)/final.v

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(DESIGN_NAME) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(CELL_GDS) $(KIT_MACRO_GDS) \
	    --empty 'fakeram.*' --out $(BUILD)/final.tmp.gds > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	tail -1 $(LOGS)/gds.log
	mv $(BUILD)/final.tmp.gds $@

# Extraction and timing at each corner, with the SDC as sign-off reads it.
VIEWS      := $(BUILD)/views
$(VIEWS)/$(DESIGN_NAME)_%.spef: $(BUILD)/final.def flow/final_timing.tcl $(SDC_FILE)
	@mkdir -p $(VIEWS) $(REPORTS) $(LOGS)
	TIMING_CORNER=$* XSE_SDC_MODE=func $(LAYOUT_RUN) -log $(LOGS)/final_timing_$*.log flow/final_timing.tcl > /dev/null \
	    || { tail -30 $(LOGS)/final_timing_$*.log; exit 1; }
	tools/check_log.sh $(LOGS)/final_timing_$*.log
	cat $(REPORTS)/final_timing_$*.txt

# The parasitics stay once made; the timing models are made from them.
.SECONDARY: $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)

# The views' SDC leaves out the drivers, which the timing model would else
# count into every arc.
VIEW_SDC   := $(VIEWS)/view.sdc
VIEW_FILES := $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)

views: $(VIEW_FILES) $(REPORTS)/lib_interfaces.txt

# Interface timing as the views give it, for the integration notes
$(REPORTS)/lib_interfaces.txt: $(VIEW_FILES) scripts/lib_interfaces.py
	python3 scripts/lib_interfaces.py --lib $(foreach corner,SS TT FF,$(corner)=$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) > $@.tmp
	mv $@.tmp $@
$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEW_SDC) flow/views.tcl
	TIMING_CORNER=$* VIEW_SDC=$(VIEW_SDC) XSE_SDC_MODE=func $(LAYOUT_RUN) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null \
	    || { tail -30 $(LOGS)/views_$*.log; exit 1; }
	tools/check_log.sh $(LOGS)/views_$*.log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst paths and interface paths of each mode at SS and FF, in sessions of
# their own, for the run record.
# make paths PATH_GRADE=900mhz gives the same reports at the other grade.
PATH_GRADE   ?= 1ghz
PATH_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(REPORTS)/paths_$(PATH_GRADE)_$(corner)_$(mode).txt))

paths: $(PATH_REPORTS)
	python3 scripts/path_excerpt.py $(PATH_REPORTS) > $(REPORTS)/paths_excerpt_$(PATH_GRADE).txt
	cat $(REPORTS)/paths_excerpt_$(PATH_GRADE).txt
$(REPORTS)/paths_$(PATH_GRADE)_%.txt: $(BUILD)/final.def flow/path_report.tcl $(SDC_FILE) $(foreach corner,SS FF,$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)
	TIMING_CORNER=$(word 1,$(subst _, ,$*)) XSE_SDC_MODE=$(word 2,$(subst _, ,$*)) XSE_GRADE=$(PATH_GRADE) \
	PATH_FILE=$@ $(LAYOUT_RUN) -log $(LOGS)/paths_$(PATH_GRADE)_$*.log flow/path_report.tcl > /dev/null \
	    || { tail -30 $(LOGS)/paths_$(PATH_GRADE)_$*.log; exit 1; }
	tools/check_log.sh $(LOGS)/paths_$(PATH_GRADE)_$*.log

# Every endpoint under a slack bar at a stage, setup at SS and hold at FF in
# both modes, with its startpoint, and the count of each class
# (scripts/endpoint_classes.py): make endpoints ENDPOINT_STAGE=placed
ENDPOINT_STAGE ?= final
ENDPOINT_SLACK ?= 0
ENDPOINT_REPORTS = $(foreach corner,SS FF,$(foreach mode,func shift,$(REPORTS)/endpoints_$(ENDPOINT_STAGE)_$(corner)_$(mode).txt))
.PHONY: endpoints
endpoints:
	@mkdir -p $(REPORTS) $(LOGS)
	for run in $(foreach corner,SS FF,$(foreach mode,func shift,$(corner):$(mode))); do \
	    corner=$${run%:*}; mode=$${run#*:}; \
	    ( TIMING_CORNER=$$corner XSE_SDC_MODE=$$mode ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SLACK=$(ENDPOINT_SLACK) \
	      $(LAYOUT_RUN) -log $(LOGS)/endpoints_$(ENDPOINT_STAGE)_$${corner}_$$mode.log flow/endpoint_report.tcl > /dev/null \
	      && tools/check_log.sh $(LOGS)/endpoints_$(ENDPOINT_STAGE)_$${corner}_$$mode.log ) & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	python3 scripts/endpoint_classes.py $(ENDPOINT_REPORTS) | tee $(REPORTS)/endpoint_classes_$(ENDPOINT_STAGE).txt

timing: $(REPORTS)/placed_timing.txt
$(REPORTS)/placed_timing.txt: $(BUILD)/placed.def flow/report_timing.tcl $(SDC_FILE)
	$(call layout_step,report_timing)

image: runs/placed.png
runs/placed.png: $(BUILD)/placed.def flow/image.tcl
	@mkdir -p $(LOGS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 IMAGE_HIDDEN="M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	    $(VIEWER_RUN) flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }

images: runs/routed.png runs/routed_small.png runs/congestion.png runs/clock_tree.png
# The README's picture, at about a quarter of the full one's pixels
runs/routed_small.png: $(BUILD)/final.def flow/image.tcl
	@mkdir -p $(LOGS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.55 IMAGE_HIDDEN="M8 M9 V8" \
	    $(VIEWER_RUN) flow/image.tcl > $(LOGS)/image_small.log 2>&1 || { tail -20 $(LOGS)/image_small.log; exit 1; }

# The clock trees on the routed layout, trunk and leaf nets apart
runs/clock_tree.png: $(BUILD)/final.def flow/image_clock.tcl
	@mkdir -p $(LOGS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.4 IMAGE_TRUNK='clknet_[0-9]* clk axil_clk axil_delay*' \
	IMAGE_LEAVES='clknet_leaf*' IMAGE_CELLS='clkbuf* axil_delay*' IMAGE_HIDDEN="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	    $(VIEWER_GUI_RUN) flow/image_clock.tcl > $(LOGS)/image_clock.log 2>&1 || { tail -20 $(LOGS)/image_clock.log; exit 1; }

runs/congestion.png: $(REPORTS)/congestion.txt
	cp $(REPORTS)/congestion.png $@
runs/routed.png: $(BUILD)/final.def flow/image.tcl
	@mkdir -p $(LOGS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 IMAGE_HIDDEN="M8 M9 V8" \
	    $(VIEWER_RUN) flow/image.tcl > $(LOGS)/image_routed.log 2>&1 || { tail -20 $(LOGS)/image_routed.log; exit 1; }

# Global routes are judged before detailed routing starts: by the router's
# own overflow, which must be zero, and by a map of the route guides.
$(REPORTS)/grt_overflow.txt: $(BUILD)/grt.odb tools/route_overflow.py signoff/pending
	$(GRT_OVERFLOW_RUN) --log $(LOGS)/global_route.log --max $(GRT_MAX_OVERFLOW) --report $@.tmp --pending signoff/pending
	mv $@.tmp $@

$(REPORTS)/congestion.txt: $(BUILD)/grt.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --guides $(BUILD)/grt.guide --def $< --lef $(KIT_TECH_LEF) \
	    --adjustment $(ROUTING_ADJUSTMENT) --adjustment-upper $(ROUTING_ADJUSTMENT_UPPER) --max-overfull $(GRT_MAX_OVERFULL) --report $@.tmp --out $(REPORTS)/congestion.png
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SPARE_CHECK = python3 scripts/check_spares.py --json $(REPORTS)/spares.json --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# The two grades' design files and configurations differ only by grade.
GRADE_CHECK = python3 scripts/check_grades.py --design design.json design_1ghz.json

checks: $(BUILD)/placed.def
	$(GRADE_CHECK) --config $(SIGNOFF_CONFIGS)
	python3 scripts/check_withdrawn.py $(SYNTH_OUT)/synth.v $(BUILD)/placed.v $(BUILD)/floorplan.def $(BUILD)/placed.def
	python3 scripts/check_layout.py --def $(BUILD)/placed.def --chains $(REPORTS)/scan_chains.json \
	    --settings flow/settings.mk --floorplan $(REPORTS)/floorplan.json --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
	$(SPARE_CHECK) --def $(BUILD)/placed.def

# A 900 MHz configuration with one bump moved by 1 nm must fail.
check-faults: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/faults/grades
	sed '0,/\["M9", /s/\(\["M9", [0-9.]*, [0-9.]*\)\]/\11]/' $(SIGNOFF_CONFIG_900) > $(BUILD)/faults/grades/moved_bump.toml
	! cmp -s $(SIGNOFF_CONFIG_900) $(BUILD)/faults/grades/moved_bump.toml
	if $(GRADE_CHECK) --config $(SIGNOFF_CONFIG) $(BUILD)/faults/grades/moved_bump.toml > $(BUILD)/faults/grades/moved_bump.log; then \
	    echo "check-faults: configurations with a moved bump passed check_grades"; exit 1; fi
	grep "differ in power" $(BUILD)/faults/grades/moved_bump.log
	LAYOUT_CHECK="$(LAYOUT_RUN)" EQUIV_HOOK=$(EQUIV_HOOK) EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(KIT_LIBS_SS)" \
	    scripts/check_faults.sh
	$(SPARE_CHECK) --def $(BUILD)/placed.def --fault $(BUILD)/faults/spares_placed

CLOCK_TABLES := $(foreach corner,SS TT FF,$(corner)=$(REPORTS)/final_clock_sinks_$(corner).txt)
CLOCK_BARS   := --max-insertion $(CLOCK_INSERTION_MAX) --max-spread $(CLOCK_SPREAD_MAX) --max-leaf-skew $(CLOCK_LEAF_SKEW_MAX) \
                --leaf-distance $(CLOCK_LEAF_DISTANCE) --sram-lead-max $(CLOCK_SRAM_LEAD_MAX) --sram-lead-min $(CLOCK_SRAM_LEAD_MIN) --max-axil-offset $(CLOCK_AXIL_OFFSET)

routed-checks: $(BUILD)/final.gds $(VIEW_FILES)
	python3 scripts/check_withdrawn.py $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/final.gds
	python3 scripts/check_layout.py --def $(BUILD)/final.def --chains $(REPORTS)/scan_chains_tree.json \
	    --settings flow/settings.mk --floorplan $(REPORTS)/floorplan.json --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
	python3 scripts/routed_figures.py --def $(BUILD)/final.def --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	    --max-utilization $(UTILIZATION_MAX) --max-slvt $(SLVT_SHARE_MAX) --max-hold-buffers $(HOLD_BUFFERS_MAX) \
	    --json $(REPORTS)/routed_figures.json
	$(SPARE_CHECK) --def $(BUILD)/final.def
	python3 scripts/check_clocks.py --sinks $(CLOCK_TABLES) $(CLOCK_BARS)
	for config in $(SIGNOFF_CONFIGS); do \
	    python3 scripts/power_sources.py --def $(BUILD)/final.def --config $$config --pitch $(BUMP_PITCH) || exit 1; \
	done
	$(MAKE) --no-print-directory scan-shift

routed-faults: $(BUILD)/final.gds $(VIEW_FILES)
	GRT_BUILD=$(BUILD) GRT_LOG=$(LOGS)/global_route.log scripts/check_faults.sh routed
	$(SPARE_CHECK) --def $(BUILD)/final.def --fault $(BUILD)/faults/spares_final
	$(MAKE) --no-print-directory scan-shift-fault

# The whole sign-off at each grade, one run at a time, then every own check,
# whose faults are shown whatever the verdicts. The target fails with either
# sign-off run or any own check.
signoff: $(BUILD)/final.gds $(VIEW_FILES) images
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    log=$(LOGS)/signoff_$$(basename $$config .toml).log; \
	    $(SIGNOFF_RUN) $$config $(SIGNOFF_FLAGS) > $$log 2>&1 || status=1; \
	    echo "== $$config"; tail -40 $$log; \
	done; \
	$(MAKE) --no-print-directory routed-checks routed-faults lef-pins-check lef-pins-fault || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The DRC check covers a sample of the die's 10-um windows drawn by its seed.
# The release layout is checked with seeds 1 to 9 as well, three at a time.
DRC_SEEDS := 1 2 3 4 5 6 7 8 9
drc-seeds: $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	printf '%s\n' $(DRC_SEEDS) | xargs -P 3 -I SEED sh -c \
	    '$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only drc --seed SEED -j 4 --out build/signoff/drc_seed_SEED > $(LOGS)/drc_seed_SEED.log 2>&1; echo $$? > $(LOGS)/drc_seed_SEED.rc'
	for seed in $(DRC_SEEDS); do \
	    line=$$(grep -E "^(PASS|FAIL|N/A) +drc" $(LOGS)/drc_seed_$$seed.log || echo "no drc line"); \
	    echo "seed $$seed: $$line"; \
	done | tee $(REPORTS)/drc_seeds.txt; \
	! grep -qv ": PASS" $(REPORTS)/drc_seeds.txt

equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/passed: $(BUILD)/placed.def
	rm -f $@
	EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_MACRO_LIBS="$(KIT_MACRO_LIBS_SS)" \
	    $(EQUIV_HOOK) $(DESIGN_NAME) $(BUILD)/placed.v $(SYNTH_OUT)/stages $(BUILD)/equiv
	touch $@

early: $(BUILD)/placed.def
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

ci-flow: place checks check-faults equiv early

# The test command
.PHONY: test
test: ci

clean:
	rm -rf $(BUILD) $(KIT)

# The hand-off names the layout's folders, so it comes after them. Released
# versions are rebuilt from their commits by make release-build.
include releases/releases.mk
include flow/handoff.mk
include tests/mutants.mk
include tests/seeds.mk

FORCE:
