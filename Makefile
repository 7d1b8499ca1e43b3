# Tagus-PRM build

BUILD := build
PLATFORM_DIR := $(CURDIR)/$(BUILD)/platform/asap7
PYTHON ?= python3

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# Cell libraries, slow corner, RVT and LVT
CELL_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)))

# Partition sources
RTL_prm_part := $(addprefix rtl/,prm_pkg.sv prm_part.sv prm_plane.sv prm_plane_ram.sv \
    prm_flags.sv prm_decoder.sv prm_find_first.sv prm_find_group.sv prm_clock_gate.sv)
MACRO_LIBS_prm_part = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
BLACKBOXES_prm_part :=

# Layout stage scripts
STAGE_SCRIPT_floorplan = flow/$(1)/floorplan.tcl
STAGE_SCRIPT_pdn = flow/$(1)/pdn.tcl
STAGE_SCRIPT_scan_swap = flow/scan_swap.tcl
STAGE_SCRIPT_place_global = flow/place_global.tcl
STAGE_SCRIPT_scan_stitch = flow/scan_stitch.tcl
STAGE_SCRIPT_place_repair = flow/place_repair.tcl
STAGE_SCRIPT_spares = flow/spares.tcl
STAGE_SCRIPT_place_detail = flow/place_detail.tcl
STAGE_SCRIPT_cts = flow/cts.tcl
STAGE_SCRIPT_route_global = flow/route_global.tcl
STAGE_SCRIPT_route_detail = flow/route_detail.tcl
STAGE_SCRIPT_eco = flow/eco.tcl
STAGE_SCRIPT_fill = flow/fill.tcl
STAGE_SCRIPT_final = flow/finish.tcl

.PHONY: all platform floorplan-prm_part place-prm_part equiv-prm_part \
    check-prm_part cts-prm_part route-prm_part gds-prm_part views-prm_part signoff-prm_part \
    test-checks clean FORCE

all: place-prm_part check-prm_part equiv-prm_part

# Stamps hold a hash of their inputs' content and change only when it does,
# so a fresh checkout redoes a stage only where an input really changed.
define stamp_update
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Platform copy without SLVT
PLATFORM_STAMP := $(BUILD)/stamps/platform.hash

$(PLATFORM_STAMP): flow/tech_setup.py FORCE
	$(stamp_update)

$(BUILD)/platform/.done: $(PLATFORM_STAMP)
	$(PYTHON) flow/tech_setup.py --out $(PLATFORM_DIR)
	@touch $@

platform: $(BUILD)/platform/.done

# Synthesis of each design: sources, macro views and hard blocks come from
# RTL_<design>, MACRO_LIBS_<design> and BLACKBOXES_<design>
SYNTH_DESIGNS := prm_part

define synth_rules
$(BUILD)/$(1)/stamps/synth.hash: $$(RTL_$(1)) constraints/$(1).func.sdc \
    tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP) FORCE
	$$(stamp_update)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.hash $(BUILD)/platform/.done
	@echo "synthesis: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D) $(BUILD)/$(1)/reports
	$$(call synth_run,$(1),$$(@D))
	$(PYTHON) checks/check_slvt.py $$@

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef
$(foreach design,$(SYNTH_DESIGNS),$(eval $(call synth_rules,$(design))))

# Layout stages of the partition
LAYOUT_COMMON := flow/common.tcl flow/prm_part/settings.tcl constraints/prm_part.func.sdc tools/tools.mk

$(BUILD)/prm_part/stamps/floorplan.hash: $(BUILD)/prm_part/synth/prm_part.v \
    $(call STAGE_SCRIPT_floorplan,prm_part) $(LAYOUT_COMMON) FORCE
	$(stamp_update)

define layout_stage_rule
$(BUILD)/prm_part/stamps/$(2).hash: $(BUILD)/prm_part/layout/$(1).odb \
    $(call STAGE_SCRIPT_$(2),prm_part) $(LAYOUT_COMMON) FORCE
	$$(stamp_update)
endef

LAYOUT_PAIRS := floorplan:pdn pdn:scan_swap scan_swap:place_global place_global:scan_stitch \
    scan_stitch:place_repair place_repair:spares spares:place_detail
$(foreach pair,$(LAYOUT_PAIRS),$(eval $(call layout_stage_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Stages after placement, timed at several corners
LAYOUT_LATE := flow/corners.tcl

define late_stage_rule
$(BUILD)/prm_part/stamps/$(2).hash: $(BUILD)/prm_part/layout/$(1).odb \
    $(call STAGE_SCRIPT_$(2),prm_part) $(LAYOUT_COMMON) $(LAYOUT_LATE) FORCE
	$$(stamp_update)
endef

LATE_PAIRS := place_detail:cts cts:route_global route_global:route_detail route_detail:eco eco:fill fill:final
$(foreach pair,$(LATE_PAIRS),$(eval $(call late_stage_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(BUILD)/prm_part/layout/%.odb: $(BUILD)/prm_part/stamps/%.hash
	@echo "layout: prm_part $*"
	@mkdir -p $(BUILD)/prm_part/layout $(BUILD)/prm_part/reports $(BUILD)/prm_part/logs
	$(call pnr_run,prm_part,$(call STAGE_SCRIPT_$*,prm_part))

floorplan-prm_part: $(BUILD)/prm_part/layout/floorplan.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py --no-chains $(BUILD)/prm_part/layout/floorplan.def

place-prm_part: $(BUILD)/prm_part/reports/placed.png

$(BUILD)/prm_part/reports/placed.png: $(BUILD)/prm_part/layout/place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/prm_part/layout/place_detail.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    IMAGE=$@ openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/prm_part/logs/picture.log 2>&1

# Clock tree, routing and the final layout of the partition
cts-prm_part: $(BUILD)/prm_part/layout/cts.odb

route-prm_part: $(BUILD)/prm_part/layout/route_detail.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_hold_area.py $(BUILD)/prm_part/layout/cts.def
	$(PYTHON) checks/check_clock_tree.py $(BUILD)/prm_part/reports/cts.clocks.tsv
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_hold_area.py $(BUILD)/prm_part/layout/route_detail.def
	$(PYTHON) checks/check_clock_tree.py $(BUILD)/prm_part/reports/route_detail.clocks.tsv
	$(PYTHON) checks/check_port_clocks.py $(BUILD)/prm_part/reports/route_detail.clocks.tsv

# Filled GDS with the cells' layouts, pins also on the drawn datatype
PART_LAYOUT := $(BUILD)/prm_part/layout

$(PART_LAYOUT)/final.gds: $(PART_LAYOUT)/final.odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(PART_LAYOUT)/final.def --top prm_part \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    --allow-empty fakeram --out $@ > $(BUILD)/prm_part/logs/gds_merge.log 2>&1 \
	    || (tail -20 $(BUILD)/prm_part/logs/gds_merge.log; exit 1)
	@tail -2 $(BUILD)/prm_part/logs/gds_merge.log

gds-prm_part: $(PART_LAYOUT)/final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_hold_area.py $(PART_LAYOUT)/final.def
	$(PYTHON) checks/check_clock_tree.py $(BUILD)/prm_part/reports/final.clocks.tsv
	$(PYTHON) checks/check_port_clocks.py $(BUILD)/prm_part/reports/final.clocks.tsv

# Abstract and one timing view per corner, each corner in a session of its own
PART_VIEW_DIR := $(BUILD)/prm_part/views

$(PART_VIEW_DIR)/.done: $(PART_LAYOUT)/final.odb flow/write_views.tcl flow/corners.tcl
	@mkdir -p $(PART_VIEW_DIR)
	@set -e; for corner in slow typical fast; do \
	    echo "views: prm_part $$corner"; \
	    VIEW_CORNER=$$corner $(call pnr_run,prm_part,flow/write_views.tcl); \
	    mv $(BUILD)/prm_part/logs/write_views.log $(BUILD)/prm_part/logs/write_views.$$corner.log; \
	done
	@touch $@

views-prm_part: $(PART_VIEW_DIR)/.done

# The whole sign-off of the partition
signoff-prm_part: $(PART_LAYOUT)/final.gds $(PART_VIEW_DIR)/.done
	signoff run signoff/prm_part.toml

check-prm_part: $(BUILD)/prm_part/layout/place_detail.odb
	$(PYTHON) checks/check_slvt.py $(BUILD)/prm_part/layout/place_detail.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py \
	    --floorplan $(BUILD)/prm_part/layout/floorplan.def $(BUILD)/prm_part/layout/place_detail.def

# Spare cells against the plan, with their reach, at detailed placement and
# on both final layouts
.PHONY: check-spares
check-spares: $(PART_LAYOUT)/final.odb $(BUILD)/tagus_prm/layout/final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py $(BUILD)/tagus_prm/layout/place_detail.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py \
	    --floorplan $(BUILD)/prm_part/layout/floorplan.def $(PART_LAYOUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py $(BUILD)/tagus_prm/layout/final.def

# Equivalence of the placed netlist with the RTL
$(BUILD)/prm_part/stamps/equiv.hash: $(BUILD)/prm_part/layout/place_detail.odb $(RTL_prm_part) tools/tools.mk FORCE
	$(stamp_update)

$(BUILD)/prm_part/equiv/passed: $(BUILD)/prm_part/stamps/equiv.hash
	@echo "equivalence: prm_part"
	$(call eq_run,prm_part,$(BUILD)/prm_part/layout/place_detail.v,$(BUILD)/prm_part/equiv)
	@touch $@

equiv-prm_part: $(BUILD)/prm_part/equiv/passed

# Clock-gating slack of each SRAM gate, on the final layout
.PHONY: report-gates-prm_part report-gates-tagus_prm
report-gates-prm_part report-gates-tagus_prm: report-gates-%:
	$(call pnr_run,$*,flow/gate_report.tcl)
	@grep "^gate_report:" $(BUILD)/$*/logs/gate_report.log

# Check scripts must refuse their kept bad inputs
test-checks: $(BUILD)/platform/.done
	@for case in tests/cases/slvt_*.v; do \
	    if $(PYTHON) checks/check_slvt.py $$case > /dev/null; then echo "check_slvt passed bad input $$case"; exit 1; fi; \
	    echo "check_slvt refused $$case"; done
	@for case in tests/cases/floorplan_*.def; do \
	    reason=$$(sed -n 's/^# Refused for: //p' $$case); \
	    if output=$$($(PYTHON) checks/check_floorplan.py --no-chains $$case); then echo "check_floorplan passed bad input $$case"; exit 1; fi; \
	    if [ -n "$$reason" ] && ! echo "$$output" | grep -qF "FAIL $$reason"; then \
	        echo "$$output"; echo "check_floorplan refused $$case, but not for: $$reason"; exit 1; fi; \
	    echo "check_floorplan refused $$case"; echo "$$output" | grep " FAIL " | grep -v "FAIL (" | sed 's/^check_floorplan: /    /'; done
	@for case in tests/cases/hold_area_*.def; do \
	    if PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_hold_area.py $$case > /dev/null; then echo "check_hold_area passed bad input $$case"; exit 1; fi; \
	    echo "check_hold_area refused $$case"; done
	@for case in tests/cases/clocks_late_insertion.tsv tests/cases/clocks_wide_skew.tsv; do \
	    if $(PYTHON) checks/check_clock_tree.py $$case > /dev/null; then echo "check_clock_tree passed bad input $$case"; exit 1; fi; \
	    echo "check_clock_tree refused $$case"; done
	@if $(PYTHON) checks/check_output_path.py tests/cases/output_path_gate.v --ports res_hit > /dev/null; then \
	    echo "check_output_path passed a gated output"; exit 1; fi
	@echo "check_output_path refused tests/cases/output_path_gate.v"
	@for case in tests/cases/clocks_port_off.tsv; do \
	    if $(PYTHON) checks/check_port_clocks.py $$case > /dev/null; then echo "check_port_clocks passed bad input $$case"; exit 1; fi; \
	    echo "check_port_clocks refused $$case"; done

clean:
	rm -rf $(BUILD)

FORCE:

include flow/tagus_prm.mk
include ci.mk
include checks/checks.mk
include model/model.mk
include signoff.mk
include checks/handoff.mk
include tests/mutants/mutants.mk
