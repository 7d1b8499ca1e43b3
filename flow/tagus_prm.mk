# tagus_prm top level

TOP := tagus_prm
TOP_BUILD := $(BUILD)/$(TOP)
PART_VIEWS := $(BUILD)/prm_part/views

# Top sources, with the partition as a black box
RTL_tagus_prm := $(addprefix rtl/,prm_pkg.sv tagus_prm.sv prm_ingress.sv prm_fifo.sv \
    prm_scheduler.sv prm_allocator.sv prm_block_select.sv prm_desc_store.sv prm_desc_ram.sv \
    prm_result_stage.sv prm_regfile.sv prm_counters.sv prm_reset_sync.sv prm_clock_gate.sv \
    prm_part.sv)
MACRO_LIBS_tagus_prm = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PART_VIEWS)/prm_part_slow.lib
BLACKBOXES_tagus_prm := prm_part

# Layout stage scripts of the top
TOP_SCRIPT_floorplan := flow/tagus_prm/floorplan.tcl
TOP_SCRIPT_pdn := flow/tagus_prm/pdn.tcl
TOP_SCRIPT_scan_swap := flow/scan_swap.tcl
TOP_SCRIPT_place_global := flow/tagus_prm/place_global.tcl
TOP_SCRIPT_scan_stitch := flow/tagus_prm/scan_stitch.tcl
TOP_SCRIPT_place_repair := flow/place_repair.tcl
TOP_SCRIPT_place_detail := flow/place_detail.tcl

.PHONY: abstract-prm_part synth-tagus_prm floorplan-tagus_prm place-tagus_prm check-tagus_prm

# Partition views for the top, from the placed partition at the slow corner
PART_VIEW_STAGE ?= place_detail

$(BUILD)/prm_part/stamps/views.hash: $(BUILD)/prm_part/layout/$(PART_VIEW_STAGE).odb \
    flow/tagus_prm/part_views.tcl constraints/prm_part.func.sdc flow/common.tcl tools/tools.mk FORCE
	$(stamp_update)

$(PART_VIEWS)/prm_part.lef $(PART_VIEWS)/prm_part_slow.lib $(PART_VIEWS)/prm_part_typical.lib \
    $(PART_VIEWS)/prm_part_fast.lib &: $(BUILD)/prm_part/stamps/views.hash
	@echo "views: prm_part from $(PART_VIEW_STAGE)"
	@mkdir -p $(PART_VIEWS) $(BUILD)/prm_part/logs
	@set -e; for corner in slow typical fast; do \
	    VIEW_STAGE=$(PART_VIEW_STAGE) VIEW_DIR=$(PART_VIEWS) VIEW_CORNER=$$corner \
	    $(call pnr_run,prm_part,flow/tagus_prm/part_views.tcl); \
	done

abstract-prm_part: $(PART_VIEWS)/prm_part.lef $(PART_VIEWS)/prm_part_slow.lib \
    $(PART_VIEWS)/prm_part_typical.lib $(PART_VIEWS)/prm_part_fast.lib

# Synthesis
$(TOP_BUILD)/stamps/synth.hash: $(RTL_tagus_prm) constraints/tagus_prm.func.sdc \
    tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP) $(PART_VIEWS)/prm_part_slow.lib FORCE
	$(stamp_update)

$(TOP_BUILD)/synth/tagus_prm.v: $(TOP_BUILD)/stamps/synth.hash $(BUILD)/platform/.done
	@echo "synthesis: tagus_prm"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_run,tagus_prm,$(@D))
	$(PYTHON) checks/check_slvt.py $@

synth-tagus_prm: $(TOP_BUILD)/synth/tagus_prm.v

# Layout stages, each restarted only when its input or script changed
TOP_LAYOUT_COMMON := flow/common.tcl flow/tagus_prm/settings.tcl constraints/tagus_prm.func.sdc \
    tools/tools.mk $(PART_VIEWS)/prm_part.lef $(PART_VIEWS)/prm_part_slow.lib

$(TOP_BUILD)/stamps/floorplan.hash: $(TOP_BUILD)/synth/tagus_prm.v $(TOP_SCRIPT_floorplan) \
    $(TOP_LAYOUT_COMMON) FORCE
	$(stamp_update)

define top_stage_rule
$(TOP_BUILD)/stamps/$(2).hash: $(TOP_BUILD)/layout/$(1).odb $(TOP_SCRIPT_$(2)) $(TOP_LAYOUT_COMMON) FORCE
	$$(stamp_update)
endef

TOP_LAYOUT_PAIRS := floorplan:pdn pdn:scan_swap scan_swap:place_global place_global:scan_stitch \
    scan_stitch:place_repair place_repair:place_detail
$(foreach pair,$(TOP_LAYOUT_PAIRS),$(eval $(call top_stage_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(TOP_BUILD)/layout/%.odb: $(TOP_BUILD)/stamps/%.hash
	@echo "layout: tagus_prm $*"
	@mkdir -p $(TOP_BUILD)/layout $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(call pnr_run,tagus_prm,$(TOP_SCRIPT_$*))

floorplan-tagus_prm: $(TOP_BUILD)/layout/pdn.odb

# Placement, its timing in each mode, the centre channel and a picture
TOP_PLACED := $(TOP_BUILD)/layout/place_detail.odb

place-tagus_prm: $(TOP_BUILD)/reports/placed.png $(TOP_BUILD)/reports/placed.func.summary.rpt \
    $(TOP_BUILD)/reports/placed.shift.summary.rpt $(TOP_BUILD)/reports/placed.channel.rpt \
    $(TOP_BUILD)/reports/placed.ir.rpt

$(TOP_BUILD)/reports/placed.%.summary.rpt: $(TOP_PLACED) flow/tagus_prm/place_report.tcl constraints/tagus_prm.%.sdc
	TIMING_MODE=$* $(call pnr_run,tagus_prm,flow/tagus_prm/place_report.tcl)
	@mv $(TOP_BUILD)/logs/place_report.log $(TOP_BUILD)/logs/place_report.$*.log
	@cat $@

$(TOP_BUILD)/reports/placed.channel.rpt: $(TOP_PLACED) flow/tagus_prm/channel_load.tcl
	$(call pnr_run,tagus_prm,flow/tagus_prm/channel_load.tcl)
	@cat $@

$(TOP_BUILD)/reports/placed.ir.rpt: $(TOP_PLACED) flow/tagus_prm/ir_estimate.tcl
	$(call pnr_run,tagus_prm,flow/tagus_prm/ir_estimate.tcl)
	@grep -E "^Net|Percentage" $@

$(TOP_BUILD)/reports/placed.png: $(TOP_PLACED) flow/tagus_prm/picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=tagus_prm PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TOP_BUILD) \
	    PICTURE_STAGE=place_detail PICTURE_FILE=$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/tagus_prm/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

check-tagus_prm: $(TOP_BUILD)/layout/place_detail.odb
	$(PYTHON) checks/check_slvt.py $(TOP_BUILD)/layout/place_detail.def
