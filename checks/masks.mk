# Mask change list of the release 1.5 top against release 1.4

# Defaults for a run without the main Makefile
BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(CURDIR)/$(BUILD)/platform/asap7

MASK_OLD_GDS ?= $(BUILD)/tagus_prm/layout/final.gds
MASK_NEW_GDS ?= $(BUILD)/tagus_prm_eco/layout/final.gds
MASK_REPORT ?= $(BUILD)/tagus_prm_eco/reports/masks.rpt
MASK_TOP ?= tagus_prm
MASK_FIX_LAYERS ?= M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_JOBS ?= 8

# The DEF reader makes the placement blockage and region layers without a
# number, and the GDS writer gave them 31/0 and 32/0 in the release 1.4 top.
# Check these numbers again after the GDS merge changes.
MASK_EXTRA_NAMES ?= 31/0=PLACEMENT_BLK 32/0=REGIONS

MASK_CHECK = $(PYTHON) checks/check_masks.py --top $(MASK_TOP) \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layer-props $(PLATFORM_DIR)/KLayout/asap7.lyp \
    $(addprefix --name ,$(MASK_EXTRA_NAMES)) $(addprefix --allow ,$(MASK_FIX_LAYERS)) --jobs $(MASK_JOBS)

MASK_TEST_OUT := $(BUILD)/masks-check

.PHONY: check-masks test-check-masks test-check-masks-top

# The GDS files are not prerequisites, so that the check never starts a layout
check-masks:
	@test -f $(MASK_OLD_GDS) || { echo "check-masks: $(MASK_OLD_GDS) is missing"; exit 1; }
	@test -f $(MASK_NEW_GDS) || { echo "check-masks: $(MASK_NEW_GDS) is missing"; exit 1; }
	$(MASK_CHECK) $(MASK_OLD_GDS) $(MASK_NEW_GDS) --report $(MASK_REPORT)

# Small pairs built from the cell layouts, no layout needed
test-check-masks: $(BUILD)/platform/.done
	@rm -rf $(MASK_TEST_OUT)/cases
	$(PYTHON) tests/masks/make_cases.py cases --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --out $(MASK_TEST_OUT)/cases
	$(PYTHON) tests/masks/run_cases.py --cases $(MASK_TEST_OUT)/cases \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layer-props $(PLATFORM_DIR)/KLayout/asap7.lyp

# The release 1.4 top against a copy with one inverter moved by a site
test-check-masks-top:
	@test -f $(MASK_OLD_GDS) || { echo "test-check-masks-top: $(MASK_OLD_GDS) is missing"; exit 1; }
	@mkdir -p $(MASK_TEST_OUT)/top
	$(PYTHON) tests/masks/make_cases.py move $(MASK_OLD_GDS) --top $(MASK_TOP) --cell INVx1_ASAP7_75t_R \
	    --out $(MASK_TEST_OUT)/top/moved.gds
	@if $(MASK_CHECK) $(MASK_OLD_GDS) $(MASK_TEST_OUT)/top/moved.gds --report $(MASK_TEST_OUT)/top/moved.rpt \
	    > $(MASK_TEST_OUT)/top/moved.log 2>&1; then echo "check_masks passed a moved inverter"; exit 1; fi
	@grep -q "GATE (7/0)" $(MASK_TEST_OUT)/top/moved.rpt || { tail -5 $(MASK_TEST_OUT)/top/moved.rpt; \
	    echo "check_masks failed without listing the gate layer"; exit 1; }
	@grep -E "^(Changed layers|Problem|Run time)" $(MASK_TEST_OUT)/top/moved.rpt; tail -1 $(MASK_TEST_OUT)/top/moved.rpt
	@echo "check_masks refused a moved inverter in the release 1.4 top"
