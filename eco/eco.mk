# ============================================================================
# eco.mk : release 1.1, a functional ECO on the 1.0 layout
# ============================================================================

ECO_NAME   := $(DESIGN_NAME)_1v1
ECO_BUILD  := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH  := eco/frame_err_side.patch
ECO_SCRIPT := eco/frame_err_side.tcl

# The project as the patch sees it. The copy holds the make files too, so
# that the RTL's own checks run in it unchanged.
ECO_COPY_FILES := Makefile design.json $(sort $(shell find rtl tb model sim tests scripts tools flow constraints eco \
                      -type f -not -path '*/__pycache__/*' 2>/dev/null))

# Make variables of the 1.1 layout: the patched design in its own folder,
# started from the 1.0 routed database
ECO_VARS := BUILD=$(ECO_BUILD) DESIGN_JSON=eco/design.json SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml \
            ECO_BASE=build/$(DESIGN_NAME) HANDOFF=build/handoff_1v1 \
            SIGNOFF_REPORT=build/signoff/$(DESIGN_NAME)-1v1/report.json

.PHONY: eco-source eco-synth eco-layout eco-equiv eco-image release-1.0-check lef-pins-check release-check-faults \
        signoff-1.1 own-checks-1.1 ci-1.1

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Its sum lies in the 1.1 folder, so that every make level shares it.
$(ECO_BUILD)/eco_source.sha: $(ECO_COPY_FILES) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_COPY_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: eco_source inputs changed"; fi

eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(ECO_BUILD)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPY_FILES) $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SOURCE)/patch.log \
	    || { cat $(ECO_SOURCE)/patch.log; exit 1; }
	cp $(ECO_SOURCE)/patch.log $@

# ----------------------------------------------------------------------------
# 1.1 synthesis and layout
# ----------------------------------------------------------------------------
# The copy is synthesized by the unchanged synthesis step; that netlist is the
# reference of both equivalence checks.
eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_VARS) synth

eco-layout: eco-synth
	$(MAKE) --no-print-directory eco views
	$(MAKE) --no-print-directory $(ECO_VARS) gds views eco-image

# ----------------------------------------------------------------------------
# ECO stage, in the 1.1 folder
# ----------------------------------------------------------------------------
ifneq ($(ECO_BASE),)
ECO_WORDS := $(ECO_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(GRT_SLEW_MARGIN) $(ROUTE_TIME_LIMIT) $(FILL_CELLS)
$(eval $(call hashed,frame_err_side,$(ECO_BASE)/final.odb $(ECO_BASE)/reports/scan_chains.json $(ECO_BASE)/reports/floorplan.json \
    $(LOAD_TCL) $(ECO_SCRIPT) $(SDC_FILE) $(SYNTH_OUT)/synth.v,$(ECO_WORDS)))

$(BUILD)/final.def: $(HASH)/frame_err_side.sha
	@mkdir -p $(REPORTS) $(LOGS)
	cp $(ECO_BASE)/reports/floorplan.json $(REPORTS)/floorplan.json
	ECO_BASE=$(ECO_BASE) $(LAYOUT_RUN) -log $(LOGS)/frame_err_side.log $(ECO_SCRIPT) > /dev/null \
	    || { tail -30 $(LOGS)/frame_err_side.log; exit 1; }
	tools/check_log.sh $(LOGS)/frame_err_side.log
	cat $(REPORTS)/frame_err_side.txt
	python3 scripts/check_withdrawn.py $(BUILD)/final.def $(BUILD)/final.v
endif

# The changed region, for the run record: new cells marked, wires hidden
eco-image: runs/eco_region.png
runs/eco_region.png: $(BUILD)/final.def eco/image_region.tcl
	@mkdir -p $(LOGS)
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.12 IMAGE_SELECT='eco1_*' \
	IMAGE_HIDDEN="M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	IMAGE_AREA="$$(python3 -c 'import json,sys; x0,y0,x1,y1=json.load(open(sys.argv[1]))["region"]; print(x0-2,y0-2,x1+2,y1+2)' \
	    $(REPORTS)/frame_err_side.json)" \
	    $(VIEWER_GUI_RUN) eco/image_region.tcl > $(LOGS)/image_eco.log 2>&1 || { tail -20 $(LOGS)/image_eco.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence with the patched synthesis
# ----------------------------------------------------------------------------
eco-equiv: $(BUILD)/equiv_eco/passed
$(BUILD)/equiv_eco/passed: $(BUILD)/final.def $(SYNTH_OUT)/synth.v
	rm -f $@
	EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(KIT_LIBS_SS)" EQUIV_MACRO_LIBS="$(KIT_MACRO_LIBS_SS)" \
	EQUIV_REFERENCE=$(SYNTH_OUT)/synth.v EQUIV_STRIP_PREFIX=eco1_ \
	    $(EQUIV_HOOK) $(DESIGN_NAME) $(BUILD)/final.v $(SYNTH_OUT)/stages $(BUILD)/equiv_eco
	touch $@

# ----------------------------------------------------------------------------
# 1.0 still builds
# ----------------------------------------------------------------------------
# The 1.0 views must equal those handed off with release 1.0.
RELEASE_1V0_VIEWS := $(DESIGN_NAME).lef=$(VIEWS)/$(DESIGN_NAME).lef $(DESIGN_NAME).v=$(BUILD)/final.v \
                     $(foreach corner,SS TT FF,$(DESIGN_NAME)_$(corner).spef=$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)

release-1.0-check: $(VIEW_FILES)
	python3 scripts/compare_release.py --sums eco/release_1v0.sha256 --file $(RELEASE_1V0_VIEWS)

# The 1.1 abstract keeps every pin of 1.0
lef-pins-check: $(VIEW_FILES)
	python3 scripts/compare_release.py --lef-pins $(ECO_BASE)/views/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).lef

# Both comparisons must fail on the 1.1 netlist given as 1.0's, and on a pin
# moved by one database unit.
RELEASE_FAULTS := $(BUILD)/faults/release
release-check-faults: $(VIEW_FILES)
	@mkdir -p $(RELEASE_FAULTS)
	if python3 scripts/compare_release.py --sums eco/release_1v0.sha256 \
	    --file $(subst $(ECO_BASE)/final.v,$(BUILD)/final.v,$(subst $(BUILD),$(ECO_BASE),$(RELEASE_1V0_VIEWS))) \
	    > $(RELEASE_FAULTS)/sums.log; then echo "release-check-faults: a changed netlist passed"; exit 1; fi
	grep "DIFFERS" $(RELEASE_FAULTS)/sums.log
	awk '/^ *RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' $(VIEWS)/$(DESIGN_NAME).lef > $(RELEASE_FAULTS)/moved_pin.lef
	if python3 scripts/compare_release.py --lef-pins $(ECO_BASE)/views/$(DESIGN_NAME).lef $(RELEASE_FAULTS)/moved_pin.lef \
	    > $(RELEASE_FAULTS)/pins.log; then echo "release-check-faults: a moved pin passed"; exit 1; fi
	grep "differs" $(RELEASE_FAULTS)/pins.log

# ----------------------------------------------------------------------------
# 1.1 sign-off
# ----------------------------------------------------------------------------
# The 1.0 layout and its views first, then the ECO, its sign-off and every
# own check on the result, with the RTL's own checks run in the patched copy.
# The target fails with the sign-off command or any own check.
signoff-1.1: $(BUILD)/final.gds $(VIEW_FILES) $(SYNTH_OUT)/synth.v runs/eco_region.png
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 && status=0 || status=$$?; \
	    tail -40 $(LOGS)/signoff.log; \
	    $(MAKE) --no-print-directory eco-equiv lef-pins-check release-check-faults || status=1; \
	    $(MAKE) --no-print-directory routed-checks routed-faults || status=1; \
	    $(MAKE) --no-print-directory own-checks-1.1 || status=1; \
	    exit $$status

# The copy's checks run with its own defaults, so the 1.1 layout's variables
# are kept out of the inner make.
own-checks-1.1: eco-source
	env -u MAKEFLAGS -u MFLAGS $(foreach pair,$(ECO_VARS),-u $(firstword $(subst =, ,$(pair)))) $(MAKE) --no-print-directory -C $(ECO_SOURCE) KIT=$(abspath $(KIT)) own-checks

# ----------------------------------------------------------------------------
# Continuous integration of 1.1
# ----------------------------------------------------------------------------
# The patched copy's testbench, coverage and mutants, and its RTL checks
ci-1.1: eco-source
	$(SIGNOFF_RUN) signoff/$(ECO_NAME).toml --only $(SIGNOFF_CHECKS) --out $(VERIFY_OUT)/signoff_1v1
	$(MAKE) --no-print-directory own-checks-1.1
