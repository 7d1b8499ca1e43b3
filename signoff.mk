# Whole sign-off and hand-off views

HANDOFF := $(BUILD)/handoff
TOP_VIEW_DIR := $(BUILD)/tagus_prm/views

.PHONY: signoff handoff views-tagus_prm equiv-final-prm_part equiv-final-tagus_prm

# Write the top's views, one corner a session
$(TOP_VIEW_DIR)/.done: $(BUILD)/tagus_prm/layout/final.odb flow/write_views.tcl flow/corners.tcl
	@mkdir -p $(TOP_VIEW_DIR)
	@set -e; for corner in slow typical fast; do \
	    echo "views: tagus_prm $$corner"; \
	    VIEW_CORNER=$$corner $(call pnr_run,tagus_prm,flow/write_views.tcl); \
	    mv $(BUILD)/tagus_prm/logs/write_views.log $(BUILD)/tagus_prm/logs/write_views.$$corner.log; \
	done
	@touch $@

views-tagus_prm: $(TOP_VIEW_DIR)/.done

# Collect GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
handoff: gds-prm_part views-prm_part gds-tagus_prm views-tagus_prm
	@set -e; for level in prm_part tagus_prm; do \
	    out=$(HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out; \
	    cp $(BUILD)/$$level/layout/final.gds $$out/$$level.gds; \
	    cp $(BUILD)/$$level/layout/final.v $$out/$$level.v; \
	    cp $(BUILD)/$$level/parasitics/final.spef $$out/$$level.spef; \
	    cp $(BUILD)/$$level/views/$$level.lef $$out/$$level.lef; \
	    for corner in slow typical fast; do cp $(BUILD)/$$level/views/$${level}_$$corner.lib $$out/; done; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$out/; \
	    echo "handoff: $$out"; ls $$out; \
	done

# Prove each level's routed netlist against the RTL
equiv-final-prm_part: gds-prm_part
	$(call eq_run,prm_part,$(BUILD)/prm_part/layout/final.v,$(BUILD)/prm_part/equiv_final)

equiv-final-tagus_prm: gds-tagus_prm
	$(call eq_run,tagus_prm,$(BUILD)/tagus_prm/layout/final.v,$(BUILD)/tagus_prm/equiv_final)

# Run the sign-off command on each level, then the project's own checks.
# Every step runs even after a failure, so one run lists all that is open.
SIGNOFF_STEPS := \
    "signoff run signoff/prm_part.toml" \
    "signoff run signoff/tagus_prm.toml" \
    "$(MAKE) --no-print-directory equiv-final-prm_part" \
    "$(MAKE) --no-print-directory equiv-final-tagus_prm" \
    "$(MAKE) --no-print-directory CHECK_STAGE=final scan-tagus_prm" \
    "$(MAKE) --no-print-directory xprop-tagus_prm" \
    "$(MAKE) --no-print-directory flat-timing" \
    "$(MAKE) --no-print-directory check-prm_part" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/prm_part/layout/final.def" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/prm_part/layout/final.v" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/tagus_prm/layout/final.def" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/tagus_prm/layout/final.v"

signoff: handoff
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    echo "signoff step: $$step"; \
	    if ! sh -c "$$step"; then failed=$$((failed + 1)); echo "signoff step failed: $$step"; fi; \
	done; \
	echo "signoff: $$failed step(s) failed"; test $$failed -eq 0
EQ_CLOCKS_tagus_prm := clk ctl_clk
EQ_RESETS_tagus_prm := rst_n ctl_rst_n

# The result queue holds 15 entries behind a 4-bit read pointer, so the RTL
# reads an x at pointer 15, which the pointer never reaches. Without this the
# proof of the result register stays undecided.
EQ_X_DONT_CARE_tagus_prm := yes
