# ============================================================================
# eco.mk : release 1.5, a metal-only ECO on the 1.4 layout
# ============================================================================

ECO_NAME   := $(DESIGN_NAME)_1v5
ECO_BUILD  := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH  := eco/counter_overflow.patch
ECO_SCRIPT := eco/counter_overflow.tcl
ECO_DESIGN := $(ECO_BUILD)/design.json

# The project as the patch sees it. The copy holds the make files too, so
# that the RTL's own checks run in it unchanged.
ECO_COPY_FILES := Makefile design.json $(sort $(shell find rtl tb model sim tests scripts tools flow constraints releases eco \
                      -type f -not -path '*/__pycache__/*' 2>/dev/null))

# Make variables of the 1.5 layout: the patched design in its own folder,
# started from the 1.4 routed database
ECO_VARS := BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml \
            ECO_BASE=build/$(DESIGN_NAME) HANDOFF=build/handoff_1v5 \
            SIGNOFF_REPORT=build/signoff/$(DESIGN_NAME)-1v5/report.json

.PHONY: eco-source eco-synth eco-layout eco-equiv eco-image eco-layers eco-layers-fault signoff-1.5 own-checks-1.5 ci-1.5 \
        seeds-1.5 hand-mutants-1.5

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Its sum lies in the 1.5 folder, so that every make level shares it.
$(ECO_BUILD)/eco_source.sha: $(ECO_COPY_FILES) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_COPY_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: eco_source inputs changed"; fi

# The copy's design.json names the copy's files, seen from the project root.
eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(ECO_BUILD)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPY_FILES) $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SOURCE)/patch.log \
	    || { cat $(ECO_SOURCE)/patch.log; exit 1; }
	python3 eco/copy_design.py --design $(ECO_SOURCE)/design.json --prefix $(ECO_SOURCE) --out $(ECO_DESIGN)
	cp $(ECO_SOURCE)/patch.log $@

# ----------------------------------------------------------------------------
# 1.5 synthesis and layout
# ----------------------------------------------------------------------------
# The copy is synthesized by the unchanged synthesis step; that netlist is the
# reference of the ECO's equivalence check and of its net search.
eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_VARS) synth

eco-layout: eco-synth
	$(MAKE) --no-print-directory eco views
	$(MAKE) --no-print-directory $(ECO_VARS) gds views eco-image

# ----------------------------------------------------------------------------
# ECO stage, in the 1.5 folder
# ----------------------------------------------------------------------------
ifneq ($(ECO_BASE),)
$(eval $(call hashed,eco_plan,$(ECO_BASE)/final.v $(ECO_BASE)/reports/spares.json eco/find_nets.py eco/netsim.py $(SYNTH_OUT)/synth.v,))
ECO_WORDS := $(ROUTE_TIME_LIMIT) $(SPARE_PREFIX) $(ECO_HOLD_MARGIN)
$(eval $(call hashed,counter_overflow,$(ECO_BASE)/final.odb $(ECO_BASE)/reports/scan_chains_tree.json \
    $(ECO_BASE)/reports/floorplan.json $(ECO_BASE)/reports/spares.json $(LOAD_TCL) $(ECO_SCRIPT) $(REPORTS)/eco_plan.tcl \
    $(SDC_FILE),$(ECO_WORDS)))

# The new logic mapped onto 1.4 nets and spare kinds
$(REPORTS)/eco_plan.tcl: $(HASH)/eco_plan.sha
	@mkdir -p $(REPORTS) $(LOGS)
	python3 eco/find_nets.py --base $(ECO_BASE)/final.v --patched $(SYNTH_OUT)/synth.v --libs $(KIT_LIBS_SS) \
	    --spares $(ECO_BASE)/reports/spares.json --json $(REPORTS)/eco_nets.json --tcl $@.tmp \
	    > $(LOGS)/find_nets.log || { tail -20 $(LOGS)/find_nets.log; exit 1; }
	cat $(LOGS)/find_nets.log
	mv $@.tmp $@

$(BUILD)/final.def: $(HASH)/counter_overflow.sha
	@mkdir -p $(REPORTS) $(LOGS)
	cp $(ECO_BASE)/reports/floorplan.json $(ECO_BASE)/reports/spares.json $(REPORTS)/
	ECO_BASE=$(ECO_BASE) $(LAYOUT_RUN) -log $(LOGS)/counter_overflow.log $(ECO_SCRIPT) > /dev/null \
	    || { tail -30 $(LOGS)/counter_overflow.log; exit 1; }
	tools/check_log.sh $(LOGS)/counter_overflow.log
	$(GRT_OVERFLOW_RUN) --log $(LOGS)/counter_overflow.log --max $(GRT_MAX_OVERFLOW) --report $(REPORTS)/grt_overflow.txt \
	    --pending signoff/pending
	cat $(REPORTS)/counter_overflow.txt
	python3 scripts/check_withdrawn.py $(BUILD)/final.def $(BUILD)/final.v
endif

# ----------------------------------------------------------------------------
# Changed region, for the run record
# ----------------------------------------------------------------------------
# The spare cells taken and the new nets are marked, other wires hidden.
eco-image: runs/eco_spares.png
runs/eco_spares.png: $(BUILD)/final.def eco/image_spares.tcl
	@mkdir -p $(LOGS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.1 IMAGE_TAKEN=$(REPORTS)/counter_overflow.json \
	IMAGE_HIDDEN="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	    $(VIEWER_GUI_RUN) eco/image_spares.tcl > $(LOGS)/image_spares.log 2>&1 || { tail -20 $(LOGS)/image_spares.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with the patched synthesis
# ----------------------------------------------------------------------------
# The flags keep their spare names, which the ECO's table pairs with the
# patched synthesis's registers.
eco-equiv: $(BUILD)/equiv_eco/passed
$(BUILD)/equiv_eco/passed: $(BUILD)/final.def $(SYNTH_OUT)/synth.v
	rm -f $@
	EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_MACRO_LIBS="$(KIT_MACRO_LIBS_SS)" \
	EQUIV_REFERENCE=$(SYNTH_OUT)/synth.v EQUIV_RENAMES=$(REPORTS)/counter_overflow_registers.txt \
	    $(EQUIV_HOOK) $(DESIGN_NAME) $(BUILD)/final.v $(SYNTH_OUT)/stages $(BUILD)/equiv_eco
	touch $@

# ----------------------------------------------------------------------------
# Masks that change
# ----------------------------------------------------------------------------
# Only metal and via layers may differ from the 1.4 GDS; a copy with one
# cell moved by a database unit must fail.
eco-layers: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_BASE)/final.gds $(BUILD)/final.gds | tee $(REPORTS)/gds_layers.txt

eco-layers-fault: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/faults/layers
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_BASE)/final.gds $(BUILD)/final.gds \
	    --plant-moved-cell $(BUILD)/faults/layers/moved_cell.gds
	if $(PYTHON_EXE) scripts/gds_layers.py $(ECO_BASE)/final.gds $(BUILD)/faults/layers/moved_cell.gds \
	    > $(BUILD)/faults/layers/moved_cell.log; then \
	    cat $(BUILD)/faults/layers/moved_cell.log; echo "eco-layers-fault: a moved cell passed"; exit 1; fi
	grep "FAIL" $(BUILD)/faults/layers/moved_cell.log

# ----------------------------------------------------------------------------
# 1.5 sign-off
# ----------------------------------------------------------------------------
# The ECO's sign-off, then every own check on the result, with the RTL's own
# checks run in the patched copy. The target fails with the sign-off command
# or any own check.
signoff-1.5: $(BUILD)/final.gds $(VIEW_FILES) $(SYNTH_OUT)/synth.v runs/eco_spares.png
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 && status=0 || status=$$?; \
	    tail -40 $(LOGS)/signoff.log; \
	    $(MAKE) --no-print-directory eco-equiv eco-layers eco-layers-fault lef-pins-check lef-pins-fault || status=1; \
	    $(MAKE) --no-print-directory routed-checks routed-faults || status=1; \
	    $(MAKE) --no-print-directory own-checks-1.5 || status=1; \
	    exit $$status

# The copy's checks run with its own defaults, so the 1.5 layout's variables
# are kept out of the inner make. The copy makes its own kit folder: given
# this one, it rewrote kit.mk with absolute paths, whose new sum then made
# the synthesis of 1.4 run again.
COPY_MAKE = env -u MAKEFLAGS -u MFLAGS $(foreach pair,$(ECO_VARS),-u $(firstword $(subst =, ,$(pair)))) \
                $(MAKE) --no-print-directory -C $(ECO_SOURCE)

own-checks-1.5: eco-source
	$(COPY_MAKE) own-checks

# Seed table and hand mutants of the patched sources, run in the copy

seeds-1.5: eco-source
	$(COPY_MAKE) seeds SEED_OUT=$(abspath build/seeds_1v5)

hand-mutants-1.5: eco-source
	$(COPY_MAKE) hand-mutants MUTANT_OUT=$(abspath build/mutants_1v5)

# ----------------------------------------------------------------------------
# Continuous integration of 1.5
# ----------------------------------------------------------------------------
# The patched copy's testbench, coverage and mutants, and its RTL checks
ci-1.5: eco-source
	$(SIGNOFF_RUN) signoff/$(ECO_NAME).toml --only $(SIGNOFF_CHECKS) --out $(VERIFY_OUT)/signoff_1v5
	$(MAKE) --no-print-directory own-checks-1.5
