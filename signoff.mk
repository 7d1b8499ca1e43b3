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

# Collect GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
# The SPEF, the LVS netlist and the stand-alone SDC come from plain openroad
# sessions on each level's final DEF, the SDC from the committed constraints.
HANDOFF_RUN ?= local
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = openroad -no_init -exit -no_splash -threads $(THREADS)

define handoff_session
	DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(4) HANDOFF_DIR=$(HANDOFF)/$(1) $(3) \
	$(HANDOFF_OPENROAD) -log $(4)/logs/handoff_$(2).log flow/handoff_$(word 1,$(subst ., ,$(2))).tcl > /dev/null \
	|| (tail -30 $(4)/logs/handoff_$(2).log; exit 1)
endef

define handoff_level
	@echo "handoff: $(1)"
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) $(3)/logs
	$(if $(4),cp $(4) $(HANDOFF)/$(1)/$(1).chains.txt)
	@cp $(3)/layout/final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(3)/layout/final.v $(HANDOFF)/$(1)/$(1).signal.v
	@cp $(3)/views/$(1).lef $(foreach corner,slow typical fast,$(3)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	$(call handoff_session,$(1),layout,,$(3))
	@grep "^handoff_layout:" $(3)/logs/handoff_layout.log
	@set -e; for mode in $(HANDOFF_MODES); do \
	    $(call handoff_session,$(1),sdc.$$mode,HANDOFF_MODE=$$mode,$(3)); \
	    grep "^handoff_sdc: wrote" $(3)/logs/handoff_sdc.$$mode.log; \
	done
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF)/$(1) --level $(1) $(2) $(if $(4),--chains) --run $(HANDOFF_RUN)
endef

# The top's kit holds the chain description that the scan check traces
handoff: gds-prm_part views-prm_part gds-tagus_prm views-tagus_prm
	$(call handoff_level,prm_part,,$(BUILD)/prm_part)
	$(MAKE) --no-print-directory CHECK_STAGE=final scan-tagus_prm
	$(call handoff_level,tagus_prm,--part prm_part,$(BUILD)/tagus_prm,$(CHECKS_OUT)/scan/tagus_prm.chains.txt)
	@ls -l $(HANDOFF)/prm_part $(HANDOFF)/tagus_prm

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
    "$(MAKE) --no-print-directory handoff-timing" \
    "$(MAKE) --no-print-directory handoff-timing-case" \
    "$(MAKE) --no-print-directory equiv-final-prm_part" \
    "$(MAKE) --no-print-directory equiv-final-tagus_prm" \
    "$(MAKE) --no-print-directory check-output-path" \
    "$(MAKE) --no-print-directory CHECK_STAGE=final scan-tagus_prm" \
    "$(MAKE) --no-print-directory xprop-tagus_prm" \
    "$(MAKE) --no-print-directory flat-timing" \
    "$(MAKE) --no-print-directory check-prm_part" \
    "$(MAKE) --no-print-directory check-spares" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/prm_part/layout/final.def" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/prm_part/layout/final.v" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/tagus_prm/layout/final.def" \
    "$(PYTHON) checks/check_slvt.py $(BUILD)/tagus_prm/layout/final.v"

signoff: handoff gds-tagus_prm
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    echo "signoff step: $$step"; \
	    if ! sh -c "$$step"; then failed=$$((failed + 1)); echo "signoff step failed: $$step"; fi; \
	done; \
	echo "signoff: $$failed step(s) failed"; test $$failed -eq 0
EQ_CLOCKS_tagus_prm := clk ctl_clk
EQ_RESETS_tagus_prm := rst_n ctl_rst_n

