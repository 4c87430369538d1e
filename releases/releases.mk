# ============================================================================
# releases.mk : released versions rebuilt from their commits
# ============================================================================

# A release is rebuilt in a clone of this repository, checked out at the
# release commit, by that commit's own make signoff and make handoff. The
# hand-off files must then equal the release's sums.
#
#   make release-build RELEASE=1.1   commit 96eee2a, about 25 minutes
#   make release-build RELEASE=1.2   commit 0554e8c, about 40 minutes
#   make release-build RELEASE=1.0   commit 0b799f8, about 55 minutes
#   make release-build RELEASE=1.3   commit 98d94af, about 45 minutes
#   make release-build RELEASE=1.4   commit b6fbf9b, about 30 minutes
#   make release-build RELEASE=1.5   commit 6f4e12d, about 70 minutes
#   make release-build RELEASE=2.0   commit 384d1da, about 75 minutes
#   make release-build RELEASE=2.1   commit 06a9221, about 65 minutes
#
# Release  Clone               Hand-off in the clone  Record  Sums
# 1.0      build/release_1v0   build/handoff          r11     releases/1v0.sha256
# 1.1      build/release_1v1   build/handoff_1v1      r13     releases/1v1.sha256
# 1.2      build/release_1v2   build/handoff          r15     releases/1v2.sha256
# 1.3      build/release_1v3   build/handoff          r17     releases/1v3.sha256
# 1.4      build/release_1v4   build/handoff          r19     releases/1v4.sha256
# 1.5      build/release_1v5   build/handoff_1v5      r21     releases/1v5.sha256
# 2.0      build/release_2v0   build/handoff          r23     releases/2v0.sha256
# 2.1      build/release_2v1   build/handoff          r25     releases/2v1.sha256
#
# The runs r11 and r13 signed off with the release bars, which
# RELEASE_SIGNOFF_FLAGS=--release repeats.
#
# A release's own sign-off compares its testbench with the locked one of
# today, which from release 2.1 on holds the mended reset and priming tests,
# so the sign-off of 1.0 to 2.0 fails its lock check in a rebuild. The
# rebuild goes on to the hand-off, and the hand-off sums decide.
#
# Three hand-off files of those releases are not byte-stable. The GDS merge
# wrote its time of writing into every library and structure record of the
# GDS, and the timer writes the six pairs of SRAM derates of both plain SDCs
# in an order that moves with its thread count. Where a release has
# normalized sums, those files are compared without the dates and with the
# derates sorted.

.PHONY: release-build lef-pins-check lef-pins-fault

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
RELEASE_COMMIT_1.0    := 0b799f8e0f37bdd531c2f822aed4ea430609b81c
RELEASE_COMMIT_1.1    := 96eee2acde3bafd840c2e8977550bcede0f70ef5
RELEASE_COMMIT_1.2    := 0554e8c8d7514f138395960ff7f67538d1482b51
RELEASE_COMMIT_1.3    := 98d94af6b5001c802822877076875d60888f797f
RELEASE_COMMIT_1.4    := b6fbf9bac419646d9941e9dfbc253d37a629f782
RELEASE_COMMIT_1.5    := 6f4e12d4f3bcb1cb67df4e171a65922c49af0f2e
RELEASE_COMMIT_2.0    := 384d1dadfc9ac28653bd46c1ea5112c5ec5642e7
RELEASE_COMMIT_2.1    := 06a922145633a2526b85bf698fdcfcac991ed566
RELEASE_RECORD_1.0    := r11
RELEASE_RECORD_1.1    := r13
RELEASE_RECORD_1.2    := r15
RELEASE_RECORD_1.3    := r17
RELEASE_RECORD_1.4    := r19
RELEASE_RECORD_1.5    := r21
RELEASE_RECORD_2.0    := r23
RELEASE_RECORD_2.1    := r25
RELEASE_HANDOFF_1.0   := build/handoff
RELEASE_HANDOFF_1.1   := build/handoff_1v1
RELEASE_HANDOFF_1.2   := build/handoff
RELEASE_HANDOFF_1.3   := build/handoff
RELEASE_HANDOFF_1.4   := build/handoff
RELEASE_HANDOFF_1.5   := build/handoff_1v5
RELEASE_HANDOFF_2.0   := build/handoff
RELEASE_HANDOFF_2.1   := build/handoff
RELEASE_SIGNOFF_FLAGS ?=
# The commit's target that builds the layout before its hand-off: its whole
# sign-off, or only the layout and views (gds views for 1.0 to 1.4 and 2.0,
# eco-layout for 1.5), which skips the sign-off runs.
RELEASE_TARGET        ?= signoff

RELEASE_NAME  = $(subst .,v,$(RELEASE))
RELEASE_CLONE = build/release_$(RELEASE_NAME)
RELEASE_SUMS  = releases/$(RELEASE_NAME).sha256
RELEASE_NORMALIZED = releases/$(RELEASE_NAME).normalized.sha256

# ----------------------------------------------------------------------------
# Rebuild in a clone
# ----------------------------------------------------------------------------
# The release's Makefile reads several variables with ?= and from the
# environment, where this make has exported BUILD, the flow settings and the
# command line (RELEASE among them). Every variable that a makefile or the
# command line set here is therefore unset for the inner make.
RELEASE_UNSET = $(sort MAKELEVEL $(foreach name,$(filter-out SHELL MAKEFLAGS MFLAGS,$(.VARIABLES)), \
                    $(if $(filter file command override,$(firstword $(origin $(name)))),$(name))))

# Plain make rather than $(MAKE), so that make -n only prints the rebuild.
RELEASE_MAKE  = env -u MAKEFLAGS -u MFLAGS $(addprefix -u ,$(RELEASE_UNSET)) make --no-print-directory -C $(RELEASE_CLONE)

release-build:
	@[[ -n "$(RELEASE_COMMIT_$(RELEASE))" ]] || { echo "release-build: give RELEASE=1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 2.0 or 2.1"; exit 1; }
	rm -rf $(RELEASE_CLONE)
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_CLONE)
	git -C $(RELEASE_CLONE) checkout --quiet --detach $(RELEASE_COMMIT_$(RELEASE))

	$(RELEASE_MAKE) $(RELEASE_TARGET) $(if $(RELEASE_SIGNOFF_FLAGS),SIGNOFF_FLAGS="$(RELEASE_SIGNOFF_FLAGS)") \
	    && echo "release-build: $(RELEASE) make $(RELEASE_TARGET) passed" \
	    || echo "release-build: $(RELEASE) make $(RELEASE_TARGET) failed; the sums below decide, see the note above"
	$(RELEASE_MAKE) handoff HANDOFF_RECORD=$(RELEASE_RECORD_$(RELEASE))

	python3 scripts/compare_release.py --sums $(RELEASE_SUMS) \
	    $(if $(wildcard $(RELEASE_NORMALIZED)),--normalized $(RELEASE_NORMALIZED)) --file $$(awk '!/^#/ && NF == 2 \
	    { print $$2 "=$(RELEASE_CLONE)/$(RELEASE_HANDOFF_$(RELEASE))/" $$2 }' $(RELEASE_SUMS))

# ----------------------------------------------------------------------------
# Pins of the 1.0 abstract
# ----------------------------------------------------------------------------
# releases/1v0_pins.txt holds the pins, SIZE and ORIGIN of the 1.0 LEF, so
# that a new layout's abstract is held to it without the 1.0 build.
RELEASE_PINS   := releases/1v0_pins.txt
RELEASE_FAULTS := $(BUILD)/faults/release
PINS_LEF       := $(VIEWS)/$(DESIGN_NAME).lef

lef-pins-check:
	python3 scripts/compare_release.py --pin-table $(RELEASE_PINS) $(PINS_LEF)

# The first pin is moved by 0.001 um in one copy and left out of another, and
# the comparison must name it in both.
lef-pins-fault:
	@mkdir -p $(RELEASE_FAULTS)
	@[[ -s $(PINS_LEF) ]] || { echo "lef-pins-fault: no $(PINS_LEF)"; exit 1; }
	awk '/^ *PIN / && !pin { pin = $$2 } \
	    pin && !done && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.001); $$4 = sprintf("%.3f", $$4 + 0.001) } \
	    pin && $$1 == "END" && $$2 == pin { done = 1 } { print }' $(PINS_LEF) > $(RELEASE_FAULTS)/moved_pin.lef
	awk '/^ *PIN / && !pin { pin = $$2; skip = 1 } !skip { print } \
	    skip && $$1 == "END" && $$2 == pin { skip = 0 }' $(PINS_LEF) > $(RELEASE_FAULTS)/removed_pin.lef

	pin=$$(awk '/^ *PIN / { print $$2; exit }' $(PINS_LEF)); \
	for fault in moved_pin removed_pin; do \
	    ! cmp -s $(PINS_LEF) $(RELEASE_FAULTS)/$$fault.lef || { echo "lef-pins-fault: $$fault changed nothing"; exit 1; }; \
	    if python3 scripts/compare_release.py --pin-table $(RELEASE_PINS) $(RELEASE_FAULTS)/$$fault.lef \
	        > $(RELEASE_FAULTS)/$$fault.log 2>&1; then echo "lef-pins-fault: the $$fault copy passed"; exit 1; fi; \
	done; \
	grep "^compare_release: pin $$pin differs$$" $(RELEASE_FAULTS)/moved_pin.log; \
	grep "^compare_release: pin $$pin is missing from " $(RELEASE_FAULTS)/removed_pin.log; \
	[[ $$(grep -c "^compare_release: pin " $(RELEASE_FAULTS)/moved_pin.log) == 1 ]] \
	    || { echo "lef-pins-fault: more than the moved pin differs"; exit 1; }
