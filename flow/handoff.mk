# ============================================================================
# handoff.mk : hand-off folder of the signed-off block
# ============================================================================

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
MEASUREMENTS    := doc/measurements.rst
# Reports of the two sign-off configurations, 1 GHz first
SIGNOFF_REPORTS ?= build/signoff/$(DESIGN_NAME)_1ghz/report.json build/signoff/$(DESIGN_NAME)/report.json
# Run record that covers the hand-off, if there is one (r10)
HANDOFF_RECORD  ?=

# Constraint cases, named mode_grade (func_1ghz)
SDC_GRADES := 1ghz 900mhz
SDC_CASES  := $(foreach grade,$(SDC_GRADES),$(foreach mode,func shift,$(mode)_$(grade)))
case_mode   = $(word 1,$(subst _, ,$(1)))
case_grade  = $(word 2,$(subst _, ,$(1)))

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v \
                     $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef) $(foreach case,$(SDC_CASES),_$(case).sdc)) \
                 $(HANDOFF)/interface.rst $(HANDOFF)/measurements.rst

.PHONY: handoff handoff-reports sdc-check

# ----------------------------------------------------------------------------
# Signed-off layout
# ----------------------------------------------------------------------------
# The hand-off takes the layout as it stands and never reruns a stage, which
# would hand off a layout that sign-off has not seen. Its sum moves only when
# one of the files changes.
ROUTED_FILES  := $(BUILD)/final.odb $(BUILD)/final.v
DERIVED_FILES := $(BUILD)/final.gds $(VIEWS)/$(DESIGN_NAME).lef \
                 $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef)

$(HANDOFF_WORK)/signed_off.sha: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(ROUTED_FILES) $(DERIVED_FILES); do \
	    [[ -s $$file ]] || { echo "handoff: $$file is missing; make gds views, and sign off, first"; exit 1; }; \
	done
	@for file in $(DERIVED_FILES); do \
	    [[ $$file -nt $(BUILD)/final.def ]] || { echo "handoff: $$file is older than the routed layout"; exit 1; }; \
	done
	@sha256sum $(ROUTED_FILES) $(DERIVED_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: layout files changed"; fi

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------
$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_WORK)/signed_off.sha
	cp $(BUILD)/final.gds $@

$(HANDOFF)/$(DESIGN_NAME).v: $(HANDOFF_WORK)/signed_off.sha
	cp $(BUILD)/final.v $@

# The abstract is written with the SS timing view, by flow/views.tcl.
$(HANDOFF)/$(DESIGN_NAME).lef: $(HANDOFF_WORK)/signed_off.sha
	cp $(VIEWS)/$(DESIGN_NAME).lef $@

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF_WORK)/signed_off.sha
	cp $(VIEWS)/$(DESIGN_NAME)_$*.lib $@

$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(HANDOFF_WORK)/signed_off.sha
	cp $(VIEWS)/$(DESIGN_NAME)_$*.spef $@

# ----------------------------------------------------------------------------
# Constraints, one file a mode and grade
# ----------------------------------------------------------------------------
# The committed SDC takes its mode from SIGNOFF_MODE before XSE_SDC_MODE, so
# SIGNOFF_MODE is cleared for every session here. A written file is read
# with none of SIGNOFF_MODE, XSE_SDC_MODE and XSE_GRADE set, to show that it
# needs no environment.

# $(call sdc_timer,SDC,ENVIRONMENT,PLAIN,SUMMARY[,WRITTEN]): the timer must
# read the SDC without a warning.
define sdc_timer
	rm -f $(4)
	env -u SIGNOFF_MODE $(2) SDC_IN=$(1) SDC_PLAIN=$(3) SDC_SLACK=$(4) $(if $(5),SDC_WRITE=$(5)) \
	    $(TIMER_RUN) flow/handoff_sdc.tcl > $(4:.txt=.log) 2>&1 || { tail -20 $(4:.txt=.log); exit 1; }
	@if sed -n '/^handoff_sdc: reading/,/^handoff_sdc: read /p' $(4:.txt=.log) | grep -iE 'warning|error'; then \
	    echo "handoff: the timer did not read $(1) cleanly"; exit 1; fi
	@[[ -s $(4) ]] || { echo "handoff: no slack summary $(4)"; exit 1; }
endef

# $(call sdc_compare,SDC,CASE,SUMMARY): a written file must read cleanly in
# the router as well, and give the timer exactly the clock periods and slack
# of the committed SDC in its mode and grade.
define sdc_compare
	env -u SIGNOFF_MODE -u XSE_SDC_MODE -u XSE_GRADE SDC_IN=$(1) \
	    $(LAYOUT_RUN) -log $(3:.txt=_router.log) flow/read_sdc.tcl > /dev/null || { tail -20 $(3:.txt=_router.log); exit 1; }
	tools/check_log.sh $(3:.txt=_router.log)
	$(call sdc_timer,$(1),-u XSE_SDC_MODE -u XSE_GRADE,1,$(3))
	@diff $(HANDOFF_WORK)/slack_$(2)_original.txt $(3) \
	    || { echo "handoff: $(1) times differently from $(SDC_FILE) in mode $(call case_mode,$(2)) at grade $(call case_grade,$(2))"; exit 1; }
	@echo "handoff: $(1) gives the slack of $(SDC_FILE) in mode $(call case_mode,$(2)) at grade $(call case_grade,$(2))"
	@cat $(3)
endef

# The session that times the committed SDC writes it out plain, beside the
# summary. Both are kept for sdc-check.
.SECONDARY: $(foreach case,$(SDC_CASES),$(HANDOFF_WORK)/slack_$(case)_original.txt)

$(HANDOFF_WORK)/slack_%_original.txt: $(HANDOFF_WORK)/signed_off.sha flow/handoff_sdc.tcl $(SDC_FILE)
	$(call sdc_timer,$(SDC_FILE),XSE_SDC_MODE=$(call case_mode,$*) XSE_GRADE=$(call case_grade,$*),0,$@,$(HANDOFF_WORK)/$(DESIGN_NAME)_$*.sdc)

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_WORK)/slack_%_original.txt flow/read_sdc.tcl
	$(call sdc_compare,$(HANDOFF_WORK)/$(DESIGN_NAME)_$*.sdc,$*,$(HANDOFF_WORK)/slack_$*_plain.txt)
	cp $(HANDOFF_WORK)/$(DESIGN_NAME)_$*.sdc $@

# The same comparison for any file:
#   make sdc-check CHECK_SDC=FILE CHECK_MODE=func CHECK_GRADE=900mhz
CHECK_GRADE ?= 1ghz
CHECK_CASE   = $(CHECK_MODE)_$(CHECK_GRADE)

sdc-check: $(if $(CHECK_MODE),$(HANDOFF_WORK)/slack_$(CHECK_CASE)_original.txt)
	@[[ -n "$(CHECK_SDC)" && -n "$(CHECK_MODE)" ]] || { echo "sdc-check: give CHECK_SDC and CHECK_MODE"; exit 1; }
	$(call sdc_compare,$(CHECK_SDC),$(CHECK_CASE),$(HANDOFF_WORK)/slack_$(CHECK_CASE)_check.txt)

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
$(HANDOFF)/interface.rst: doc/interface.rst
	cp $< $@

# The measurement table is written apart from the flow, and the hand-off is
# not complete without it.
$(HANDOFF)/measurements.rst: $(if $(wildcard $(MEASUREMENTS)),$(MEASUREMENTS),FORCE)
	@[[ -f $(MEASUREMENTS) ]] || { echo "handoff: the measurement table ($(MEASUREMENTS)) does not exist yet"; exit 1; }
	cp $(MEASUREMENTS) $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Both grades must have been signed off before anything is written. The
# check is the first prerequisite, so a serial make stops ahead of the
# timer sessions.
handoff-reports:
	@[[ -n "$(strip $(SIGNOFF_REPORTS))" ]] || { echo "handoff: SIGNOFF_REPORTS is empty"; exit 1; }
	@for report in $(SIGNOFF_REPORTS); do \
	    [[ -s $$report ]] || { echo "handoff: no sign-off report $$report; sign off at both grades first"; exit 1; }; \
	done

handoff: handoff-reports $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/check_withdrawn.py $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $(HANDOFF)/manifest.txt \
	    --design $(DESIGN_NAME) --layout $(BUILD) $(foreach report,$(SIGNOFF_REPORTS),--signoff $(report)) --record "$(HANDOFF_RECORD)" \
	    --file $(DESIGN_NAME).gds=$(BUILD)/final.gds \
	    --file $(DESIGN_NAME).lef=$(VIEWS)/$(DESIGN_NAME).lef \
	    $(foreach corner,SS TT FF,--file $(DESIGN_NAME)_$(corner).lib=$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
	    --file $(DESIGN_NAME).v=$(BUILD)/final.v \
	    $(foreach corner,SS TT FF,--file $(DESIGN_NAME)_$(corner).spef=$(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
	    $(foreach case,$(SDC_CASES),--file "$(DESIGN_NAME)_$(case).sdc=$(SDC_FILE) in mode $(call case_mode,$(case)) at grade $(call case_grade,$(case)), written plain") \
	    --file interface.rst=doc/interface.rst \
	    --file measurements.rst=$(MEASUREMENTS)
	@cat $(HANDOFF)/manifest.txt
