# Hand-off kit timing against sign-off

# Sign-off reports of the same layouts, one folder a level
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_CHECK_OUT := $(BUILD)/checks/handoff

HANDOFF_TIMING = $(PYTHON) checks/handoff_timing.py --kit $(HANDOFF) --platform $(PLATFORM_DIR) \
    --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
    --macro-lib prm_part=$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    --macro-lib tagus_prm=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
    --macro-lib 'tagus_prm=$(HANDOFF)/prm_part/prm_part_{corner}.lib'

.PHONY: handoff-timing handoff-timing-case

handoff-timing:
	$(HANDOFF_TIMING) --work $(HANDOFF_CHECK_OUT) \
	    --report prm_part=$(HANDOFF_SIGNOFF)/prm_part/report.json \
	    --report tagus_prm=$(HANDOFF_SIGNOFF)/tagus_prm/report.json

# The kit is built first where it is missing
$(HANDOFF)/prm_part/prm_part.func.sdc:
	$(MAKE) --no-print-directory handoff

# The check must refuse a kit SDC with one output budget raised
handoff-timing-case: $(HANDOFF)/prm_part/prm_part.func.sdc
	@mkdir -p $(HANDOFF_CHECK_OUT)/case
	$(PYTHON) tests/cases/handoff_budget.py $(HANDOFF)/prm_part/prm_part.func.sdc $(HANDOFF_CHECK_OUT)/case/budget.sdc
	@if $(HANDOFF_TIMING) --work $(HANDOFF_CHECK_OUT)/case --levels prm_part --modes func \
	    --report prm_part=$(HANDOFF_SIGNOFF)/prm_part/report.json \
	    --sdc prm_part.func=$(HANDOFF_CHECK_OUT)/case/budget.sdc > $(HANDOFF_CHECK_OUT)/case.log 2>&1; then \
	    echo "handoff_timing passed a changed budget"; exit 1; fi
	@grep MISMATCH $(HANDOFF_CHECK_OUT)/case.log || { tail -5 $(HANDOFF_CHECK_OUT)/case.log; \
	    echo "handoff_timing failed without judging the changed budget"; exit 1; }
	@grep "FAIL" $(HANDOFF_CHECK_OUT)/case.log
	@echo "handoff_timing refused a changed budget"
