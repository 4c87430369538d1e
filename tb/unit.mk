# ============================================================================
# unit.mk : unit benches of the fixed paths
# ============================================================================

UNIT_OUT         ?= build/unit
UNIT_BENCHES     := fill_pointer read_path
UNIT_EXTRA_STAGE := +define+XSE_UNIT_EXTRA_STAGE

UNIT_FILES_fill_pointer = rtl/xse_pkg.sv rtl/xse_delay.sv rtl/xse_clock_gate.sv sim/ICGx2_ASAP7_75t_L.v \
                          rtl/xse_packer_compact.sv rtl/xse_packer.sv rtl/xse_sig_packer.sv \
                          tb/unit/fill_pointer_tb.sv
UNIT_FILES_read_path    = rtl/xse_clock_gate.sv sim/ICGx2_ASAP7_75t_L.v \
                          rtl/xse_sram_256x128.sv rtl/xse_sram_256x32.sv sim/fakeram_256x128.v sim/fakeram7_256x32.v \
                          rtl/xse_buffers.sv rtl/xse_sign_fifo.sv rtl/xse_aligner.sv rtl/xse_stream_out.sv \
                          rtl/xse_assembler.sv tb/unit/read_path_tb.sv

# $(call unit_run,BENCH,OPTIONS,LOG)
unit_run = $(SIM_RUN) $(2) $(UNIT_FILES_$(1)) --top $(1)_tb --seed 1 > $(3) 2>&1

.PHONY: unit unit-faults

# ----------------------------------------------------------------------------
# Measured figures
# ----------------------------------------------------------------------------
# Every bench runs even when an earlier one fails. A run passes only with a
# zero exit, its summary line and at least one figure.
unit:
	@mkdir -p $(UNIT_OUT)
	@failed=""; \
	$(foreach bench,$(UNIT_BENCHES), \
	    echo "unit: $(bench)_tb, log in $(UNIT_OUT)/$(bench).log"; \
	    passed=1; \
	    $(call unit_run,$(bench),,$(UNIT_OUT)/$(bench).log) || passed=0; \
	    grep -E "^MEASURE |^ERROR" $(UNIT_OUT)/$(bench).log || true; \
	    grep -q "^MEASURE " $(UNIT_OUT)/$(bench).log || passed=0; \
	    grep -q "^$(bench): " $(UNIT_OUT)/$(bench).log || { tail -5 $(UNIT_OUT)/$(bench).log; passed=0; }; \
	    test $$passed = 1 || failed="$$failed $(bench)";) \
	test -z "$$failed" || { echo "unit: failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Planted depth changes
# ----------------------------------------------------------------------------
# Each bench runs again with one register more in its view of the unit. The
# run must fail, and every figure must come out one cycle above the nominal
# run's, with the bench's error for that value. The nominal run is repeated
# here for its figures only, since a figure off the specification fails it.
unit-faults:
	@mkdir -p $(UNIT_OUT)
	@failed=""; \
	$(foreach bench,$(UNIT_BENCHES), \
	    echo "unit-faults: $(bench)_tb with $(UNIT_EXTRA_STAGE)"; \
	    $(call unit_run,$(bench),,$(UNIT_OUT)/$(bench).log) || true; \
	    if $(call unit_run,$(bench),$(UNIT_EXTRA_STAGE),$(UNIT_OUT)/$(bench)_fault.log); then \
	        echo "unit-faults: $(bench)_tb passed with an extra stage"; failed="$$failed $(bench)"; \
	    elif ! awk -f tb/unit/fault_moved.awk $(UNIT_OUT)/$(bench).log $(UNIT_OUT)/$(bench)_fault.log; then \
	        failed="$$failed $(bench)"; \
	    fi;) \
	test -z "$$failed" || { echo "unit-faults: not caught as expected:$$failed"; exit 1; }
