# Release 1.2 result reset ECO

# The release 1.1 sources, scripts and database stay as they are, so that
# make still rebuilds them, and the change is the patches in eco/ applied
# to a copy of the sources and the layout stages below.
ECO := result_reset
ECO_SOURCES := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb tests/xprop

.PHONY: eco-sources

# Copy the sources and apply every patch
$(BUILD)/eco/stamps/sources.hash: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard sim/*.sv) $(wildcard tb/*) \
    $(wildcard tests/xprop/*) FORCE
	$(stamp_update)

$(ECO_SOURCES)/.done: $(BUILD)/eco/stamps/sources.hash
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r --parents $(ECO_COPIED) $(ECO_SOURCES)/
	@set -e; for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SOURCES) < $$patch; done
	@touch $@

eco-sources: $(ECO_SOURCES)/.done

include tools/eco.mk

# The changed top has a build folder of its own
ECO_BUILD := $(BUILD)/tagus_prm_$(ECO)
ECO_LAYOUT := $(ECO_BUILD)/layout
RTL_tagus_prm_eco := $(addprefix $(ECO_SOURCES)/,$(RTL_tagus_prm))

.PHONY: synth-eco

# Synthesize the patched RTL, for equivalence with the changed layout
$(ECO_BUILD)/stamps/synth.hash: $(ECO_SOURCES)/.done constraints/tagus_prm.func.sdc \
    tools/synth.tcl tools/eco.mk $(PLATFORM_STAMP) $(PART_VIEWS)/prm_part_slow.lib FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; cat $(RTL_tagus_prm_eco) $(filter-out FORCE $(ECO_SOURCES)/.done,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi

$(ECO_BUILD)/synth/tagus_prm.v: $(ECO_BUILD)/stamps/synth.hash $(BUILD)/platform/.done
	@echo "synthesis: tagus_prm with the $(ECO) patch"
	@rm -rf $(@D) && mkdir -p $(@D) $(ECO_BUILD)/reports
	$(call synth_run_from,tagus_prm,$(@D),$(RTL_tagus_prm_eco),$(ECO_SOURCES)/rtl,$(ECO_BUILD)/reports)
	$(PYTHON) checks/check_slvt.py $@

synth-eco: $(ECO_BUILD)/synth/tagus_prm.v

# Layout stages of the change, from the routed and filled release 1.1 top
ECO_START := $(TOP_LAYOUT)/final.odb
ECO_SCRIPT_reset_edit := flow/result_reset/reset_edit.tcl
ECO_SCRIPT_reset_route := flow/result_reset/reset_route.tcl
ECO_SCRIPT_fill := flow/fill.tcl
ECO_SCRIPT_final := flow/finish.tcl
ECO_LAYOUT_COMMON := flow/common.tcl flow/corners.tcl flow/tagus_prm/settings.tcl flow/result_reset/settings.tcl \
    constraints/tagus_prm.func.sdc tools/tools.mk tools/eco.mk $(PART_VIEWS)/prm_part.lef \
    $(foreach corner,slow typical fast,$(PART_VIEWS)/prm_part_$(corner).lib)

.PHONY: layout-eco gds-eco

define eco_stage_rule
$(ECO_BUILD)/stamps/$(2).hash: $(1) $(ECO_SCRIPT_$(2)) $(ECO_LAYOUT_COMMON) FORCE
	$$(stamp_update)
endef
$(eval $(call eco_stage_rule,$(ECO_START),reset_edit))
$(eval $(call eco_stage_rule,$(ECO_LAYOUT)/reset_edit.odb,reset_route))
$(eval $(call eco_stage_rule,$(ECO_LAYOUT)/reset_route.odb,fill))
$(eval $(call eco_stage_rule,$(ECO_LAYOUT)/fill.odb,final))

# The edit reads the start under the name start, and the frozen flow's fill
# stage reads the routed change under the name eco
$(ECO_LAYOUT)/start.odb: $(ECO_BUILD)/stamps/reset_edit.hash
	@mkdir -p $(@D)
	cp $(ECO_START) $@

$(ECO_LAYOUT)/eco.odb: $(ECO_BUILD)/stamps/fill.hash
	cp $(ECO_LAYOUT)/reset_route.odb $@

$(ECO_LAYOUT)/reset_edit.odb: $(ECO_LAYOUT)/start.odb
$(ECO_LAYOUT)/reset_route.odb: $(ECO_BUILD)/stamps/reset_route.hash
$(ECO_LAYOUT)/fill.odb: $(ECO_LAYOUT)/eco.odb
$(ECO_LAYOUT)/final.odb: $(ECO_BUILD)/stamps/final.hash

$(ECO_LAYOUT)/reset_edit.odb $(ECO_LAYOUT)/reset_route.odb $(ECO_LAYOUT)/fill.odb $(ECO_LAYOUT)/final.odb:
	@echo "layout: tagus_prm $(ECO) $(basename $(@F))"
	@mkdir -p $(ECO_LAYOUT) $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(call pnr_run_in,tagus_prm,$(ECO_SCRIPT_$(basename $(@F))),$(ECO_BUILD))

layout-eco: $(ECO_LAYOUT)/final.odb

# Filled GDS of the change, merged as the release top's
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(PART_LAYOUT)/final.gds flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(ECO_LAYOUT)/final.def --top tagus_prm \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --lef $(PART_VIEWS)/prm_part.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    --gds $(PART_LAYOUT)/final.gds \
	    --allow-empty fakeram --out $@ > $(ECO_BUILD)/logs/gds_merge.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/logs/gds_merge.log; exit 1)
	@tail -2 $(ECO_BUILD)/logs/gds_merge.log

# Hold cell area, insertion, skew and port register arrivals of the change
gds-eco: $(ECO_LAYOUT)/final.gds
	$(PYTHON) checks/check_hold_area.py $(TOP_CELL_LEFS) $(ECO_LAYOUT)/final.def
	$(PYTHON) checks/check_clock_tree.py $(TOP_CLOCK_LIMITS) $(ECO_BUILD)/reports/final.clocks.tsv
	$(PYTHON) checks/check_port_clocks.py $(ECO_BUILD)/reports/final.clocks.tsv

.PHONY: equiv-eco

# Prove the changed layout's netlist against the patched RTL. The patch defines
# the read past the result queue's last slot, so this proof takes no x of the
# RTL as a don't-care, unlike the release 1.1 top's.
equiv-eco: EQ_X_DONT_CARE_tagus_prm :=
equiv-eco: $(ECO_LAYOUT)/final.odb $(ECO_BUILD)/synth/tagus_prm.v
	$(call eq_run_from,tagus_prm,$(ECO_LAYOUT)/final.v,$(ECO_BUILD)/equiv_final,$(RTL_tagus_prm_eco),$(ECO_SOURCES)/rtl,\
	    $(TOP_BUILD)/synth/stages,$(ECO_BUILD)/synth/stages)

.PHONY: check-output-path-eco

# Show that the result data outputs still leave their registers through buffers and inverters only
check-output-path-eco: $(ECO_LAYOUT)/final.odb
	$(PYTHON) checks/check_output_path.py $(ECO_LAYOUT)/final.v --ports 'res_(hit|index|msg_id|desc)'

.PHONY: picture-eco

# Picture of the changed top
$(ECO_BUILD)/pictures/result_reset_final.png: $(ECO_LAYOUT)/final.odb flow/result_reset/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DESIGN=tagus_prm PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) PICTURE_DIR=$(@D) \
	    openroad -exit -no_splash -threads $(THREADS) flow/result_reset/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1

picture-eco: $(ECO_BUILD)/pictures/result_reset_final.png

.PHONY: xprop-eco xprop-eco-case

# Four-state reset simulation of the patched RTL, data outputs included
XPROP_ECO_ARGS = --design designs/tagus_prm_result_reset.json --bench $(ECO_SOURCES)/tests/xprop/xprop_tb.sv

xprop-eco: $(ECO_SOURCES)/.done
	$(PYTHON) checks/xprop.py $(XPROP_ECO_ARGS) --work $(CHECKS_OUT)/xprop_eco $(XPROP_COMMON)

# Refuse the release 1.1 result stage, whose data outputs have no reset
xprop-eco-case: $(ECO_SOURCES)/.done
	@mkdir -p $(CASES_OUT)
	@if $(PYTHON) checks/xprop.py $(XPROP_ECO_ARGS) --work $(CASES_OUT)/xprop_eco_release_1_1 $(XPROP_COMMON) \
	    --replace $(ECO_SOURCES)/rtl/prm_result_stage.sv=rtl/prm_result_stage.sv > $(CASES_OUT)/xprop_eco.log 2>&1; then \
	    echo "xprop passed the release 1.1 result stage in the ECO"; exit 1; fi
	@grep -m 2 "result data" $(CASES_OUT)/xprop_eco.log; tail -1 $(CASES_OUT)/xprop_eco.log
	@echo "xprop refused the release 1.1 result stage in the ECO"
