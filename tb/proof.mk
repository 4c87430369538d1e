# ============================================================================
# proof.mk : formal proofs of surviving mutants
# ============================================================================

PROOF_OUT    ?= build/proof
PROOF_RUN    ?= sby
PROOF_FILES  := rtl/xse_aligner.sv tb/proof/aligner_miter.sv tb/proof/aligner.sby

# Survivor of the mutant check, and two changes of the same comparator that
# must be told apart from the original
ALIGNER_SURVIVOR := --byte 12 --change stuck1 --bit 1
ALIGNER_FAULTS   := stuck0 invert
ALIGNER_stuck0   := --byte 12 --change stuck0 --bit 1
ALIGNER_invert   := --byte 12 --change invert

.PHONY: proof-aligner proof-aligner-fault

# ----------------------------------------------------------------------------
# Aligner against one mutant
# ----------------------------------------------------------------------------
# $(call aligner_job,NAME,MUTATION,TASKS): the mutant is made from a copy of
# the RTL in $(PROOF_OUT)/NAME, and the prover's exit code is kept there.
define aligner_job
	rm -rf $(PROOF_OUT)/$(1)
	mkdir -p $(PROOF_OUT)/$(1)/src
	cp $(PROOF_FILES) $(PROOF_OUT)/$(1)/src/
	python3 tb/proof/mutate_aligner.py --rtl rtl/xse_aligner.sv $(2) --out $(PROOF_OUT)/$(1)/src/xse_aligner_mutant.sv
	cd $(PROOF_OUT)/$(1)/src && $(PROOF_RUN) -f --prefix ../run aligner.sby $(3) > ../sby.log 2>&1 \
	    && echo 0 > ../sby.rc || echo $$? > ../sby.rc
endef

# Only a whole k-induction proof passes: a bounded pass, an unknown result,
# a time-out or an error fails. The cover run shows that the two masks do
# differ in a reachable state.
proof-aligner:
	$(call aligner_job,aligner_survivor,$(ALIGNER_SURVIVOR),prove cover)
	@job=$(PROOF_OUT)/aligner_survivor; \
	grep -E "summary: (Elapsed clock|successful|  reached cover)|DONE" $$job/sby.log || true; \
	if [ "$$(cat $$job/sby.rc)" != 0 ] \
	    || ! grep -q "DONE (PASS, rc=0)" $$job/run_prove/logfile.txt \
	    || ! grep -q "summary: successful proof by k-induction" $$job/run_prove/logfile.txt \
	    || ! grep -q "DONE (PASS, rc=0)" $$job/run_cover/logfile.txt \
	    || ! grep -q "summary:   reached cover statement aligner_miter.mask_differs" $$job/run_cover/logfile.txt; then \
	    echo "proof-aligner: no proof, see $$job/sby.log"; exit 1; fi
	@echo "proof-aligner: PASS"

# Each fault must end in a base-case trace on which the outputs differ.
proof-aligner-fault:
	$(call aligner_job,aligner_stuck0,$(ALIGNER_stuck0),prove)
	$(call aligner_job,aligner_invert,$(ALIGNER_invert),prove)
	@for fault in $(ALIGNER_FAULTS); do \
	    job=$(PROOF_OUT)/aligner_$$fault; \
	    grep -E "summary: (Elapsed clock|  failed assertion)|DONE" $$job/sby.log || true; \
	    if [ "$$(cat $$job/sby.rc)" != 2 ] \
	        || ! grep -q "DONE (FAIL, rc=2)" $$job/run_prove/logfile.txt \
	        || ! grep -q "summary:   failed assertion aligner_miter.outputs_equal .* step [0-9]" $$job/run_prove/logfile.txt; then \
	        echo "proof-aligner-fault: the $$fault mutant was not told apart, see $$job/sby.log"; exit 1; fi; \
	done
	@echo "proof-aligner-fault: every fault failed as it must"
