# ============================================================================
# verify.mk : testbench, sign-off function checks and reset simulation
# ============================================================================

VERIFY_OUT     := build/verify
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
RESET_X_FILES   = $(RTL_FILES) sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/ICGx2_ASAP7_75t_L.v sim/INVx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v tb/reset_x_tb.sv

.PHONY: bench reset-x reset-x-fault reset-x-core-only scan-shift scan-shift-fault

# ----------------------------------------------------------------------------
# Testbench and mutants through the sign-off command
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) --out $(VERIFY_OUT)/signoff

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# No control output may be unknown after both resets, and no beat may leave.
reset-x:
	@mkdir -p $(VERIFY_OUT)
	$(SIM_RUN) $(RESET_X_FILES) --top reset_x_tb --seed 1 > $(VERIFY_OUT)/reset_x.log 2>&1 \
	    || { tail -5 $(VERIFY_OUT)/reset_x.log; exit 1; }
	grep -q "outputs known after reset" $(VERIFY_OUT)/reset_x.log

# The same simulation with no reset applied must fail.
reset-x-fault:
	@mkdir -p $(VERIFY_OUT)
	if $(SIM_RUN) $(RESET_X_FILES) --top reset_x_tb --seed 1 +no_reset > $(VERIFY_OUT)/reset_x_fault.log 2>&1; then \
	    echo "reset-x-fault: the check passed without a reset"; exit 1; fi
	grep -q "checks found unknown outputs" $(VERIFY_OUT)/reset_x_fault.log

# Power-up with rst_n alone leaves the stream's open flag unknown, which must
# show on m_axis_tvalid.
reset-x-core-only:
	@mkdir -p $(VERIFY_OUT)
	if $(SIM_RUN) $(RESET_X_FILES) --top reset_x_tb --seed 1 +core_only > $(VERIFY_OUT)/reset_x_core_only.log 2>&1; then \
	    echo "reset-x-core-only: the check passed with rst_n alone at power-up"; exit 1; fi
	grep -q "m_axis_tvalid .*no beat may leave after power-up" $(VERIFY_OUT)/reset_x_core_only.log

# ----------------------------------------------------------------------------
# Scan shift through the routed netlist
# ----------------------------------------------------------------------------
SCAN_WORK    := build/scanwork
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_RECORD  ?= $(REPORTS)/scan_chains_tree.json
SCAN_FILES    = sim/fakeram_256x128.v sim/fakeram7_256x32.v tb/scan_shift_tb.sv
SCAN_FAULTS  := tie swap longer

# The kit models RVT cells alone, so the L and SL flavours are renamed
# copies made at run time.
$(SCAN_WORK)/models/models.f: scripts/scan_cell_models.py
	python3 scripts/scan_cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_WORK)/models

# Lengths and polarity come from the stitch record, read again on every run.
scan-shift: $(SCAN_WORK)/models/models.f
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_RECORD) || { echo "scan-shift: no $(SCAN_NETLIST) or $(SCAN_RECORD)"; exit 1; }
	python3 scripts/scan_expect.py --chains $(SCAN_RECORD) --out $(SCAN_WORK)/scan_chains.svh
	$(call SIM_NETLIST_RUN,scan_shift_tb,$(SCAN_WORK),$<) $(SCAN_FILES) $(SCAN_NETLIST) > $(SCAN_WORK)/scan_shift.log 2>&1 \
	    || { grep "scan shift" $(SCAN_WORK)/scan_shift.log; tail -5 $(SCAN_WORK)/scan_shift.log; exit 1; }
	grep "^scan shift: " $(SCAN_WORK)/scan_shift.log
	grep -q "scan shift: all .* chains passed" $(SCAN_WORK)/scan_shift.log

# A scan input tied low, two swapped between chains and a record one stage
# too long must each fail, naming the chain.
scan-shift-fault: $(SCAN_WORK)/models/models.f
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_RECORD) || { echo "scan-shift-fault: no $(SCAN_NETLIST) or $(SCAN_RECORD)"; exit 1; }
	rm -rf $(SCAN_WORK)/faults
	python3 scripts/scan_fault.py --netlist $(SCAN_NETLIST) --chains $(SCAN_RECORD) --out $(SCAN_WORK)/faults
	for fault in $(SCAN_FAULTS); do \
	    folder=$(SCAN_WORK)/faults/$$fault; \
	    if $(call SIM_NETLIST_RUN,scan_shift_tb,$$folder,$< $$folder/netlist.f) $(SCAN_FILES) > $$folder/scan_shift.log 2>&1; then \
	        echo "scan-shift-fault: the check passed with the $$fault fault"; exit 1; fi; \
	    grep -E -f $$folder/expected $$folder/scan_shift.log \
	        || { echo "scan-shift-fault: $$fault failed without naming the broken chain"; tail -5 $$folder/scan_shift.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench and its mutants first, since they fail fastest, then the layout
# flow through placement with its own checks. own-checks holds the checks of
# the RTL that make signoff runs after the sign-off command.
.PHONY: ci own-checks
own-checks: reset-x reset-x-fault reset-x-core-only unit unit-faults proof-aligner proof-aligner-fault flags-long

ci: bench own-checks
	$(MAKE) ci-flow
