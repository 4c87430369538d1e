# ============================================================================
# verify.mk : testbench, sign-off function checks and reset simulation
# ============================================================================

VERIFY_OUT     := build/verify
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
RESET_X_FILES   = $(RTL_FILES) sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/ICGx2_ASAP7_75t_L.v sim/INVx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v tb/reset_x_tb.sv

.PHONY: bench reset-x reset-x-fault reset-x-core-only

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
# Continuous integration
# ----------------------------------------------------------------------------
# The bench and its mutants first, since they fail fastest, then the layout
# flow through placement with its own checks.
.PHONY: ci
ci: bench reset-x reset-x-fault reset-x-core-only
	$(MAKE) ci-flow
