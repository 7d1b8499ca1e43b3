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
TOP_SCRIPT_spares := flow/spares.tcl
TOP_SCRIPT_place_detail := flow/place_detail.tcl
TOP_SCRIPT_cts := flow/tagus_prm/cts.tcl
TOP_SCRIPT_route_global := flow/route_global.tcl
TOP_SCRIPT_route_detail := flow/route_detail.tcl
TOP_SCRIPT_eco := flow/eco.tcl
TOP_SCRIPT_fill := flow/fill.tcl
TOP_SCRIPT_final := flow/finish.tcl

.PHONY: abstract-prm_part synth-tagus_prm floorplan-tagus_prm place-tagus_prm check-tagus_prm \
    cts-tagus_prm route-tagus_prm gds-tagus_prm signoff-tagus_prm test-checks-tagus_prm

# Partition views for the top come from the routed partition
$(PART_VIEWS)/prm_part.lef $(PART_VIEWS)/prm_part_slow.lib $(PART_VIEWS)/prm_part_typical.lib \
    $(PART_VIEWS)/prm_part_fast.lib: $(PART_VIEW_DIR)/.done ;

abstract-prm_part: views-prm_part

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
    scan_stitch:place_repair place_repair:spares spares:place_detail
$(foreach pair,$(TOP_LAYOUT_PAIRS),$(eval $(call top_stage_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Stages after placement read every corner's views of the partition
TOP_LATE_COMMON := flow/corners.tcl $(PART_VIEWS)/prm_part_typical.lib $(PART_VIEWS)/prm_part_fast.lib

define top_late_rule
$(TOP_BUILD)/stamps/$(2).hash: $(TOP_BUILD)/layout/$(1).odb $(TOP_SCRIPT_$(2)) $(TOP_LAYOUT_COMMON) \
    $(TOP_LATE_COMMON) FORCE
	$$(stamp_update)
endef

TOP_LATE_PAIRS := place_detail:cts cts:route_global route_global:route_detail route_detail:eco eco:fill fill:final
$(foreach pair,$(TOP_LATE_PAIRS),$(eval $(call top_late_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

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

# Clock tree, routing and the final layout
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_CELL_LEFS := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a fakeram_256x128,\
    --lef $(PLATFORM_DIR)/lef/$(lef).lef) --lef $(PART_VIEWS)/prm_part.lef

# Partition flops count behind each copy's clock pin, so insertion and skew
# are flat across both levels
TOP_CLOCK_LIMITS := --insertion clk=595 --insertion ctl_clk=714 --related clk,ctl_clk=50 \
    --block u_part0,u_part1,u_part2,u_part3=$(BUILD)/prm_part/reports/final.clocks.tsv

define top_clock_checks
	$(PYTHON) checks/check_hold_area.py $(TOP_CELL_LEFS) $(TOP_LAYOUT)/$(1).def
	$(PYTHON) checks/check_clock_tree.py $(TOP_CLOCK_LIMITS) $(TOP_BUILD)/reports/$(1).clocks.tsv
	$(PYTHON) checks/check_port_clocks.py $(TOP_BUILD)/reports/$(1).clocks.tsv
endef

cts-tagus_prm: $(TOP_LAYOUT)/cts.odb
	$(call top_clock_checks,cts)
	$(MAKE) --no-print-directory top-modes-cts

route-tagus_prm: $(TOP_LAYOUT)/route_detail.odb
	$(call top_clock_checks,route_detail)

# Setup and hold of a stage in each mode, at the repair corners
top-modes-%: $(TOP_LAYOUT)/%.odb flow/tagus_prm/mode_report.tcl
	@set -e; for mode in func shift; do \
	    REPORT_STAGE=$* TIMING_MODE=$$mode $(call pnr_run,tagus_prm,flow/tagus_prm/mode_report.tcl); \
	    mv $(TOP_BUILD)/logs/mode_report.log $(TOP_BUILD)/logs/mode_report.$*.$$mode.log; \
	    cat $(TOP_BUILD)/reports/$*.$$mode.modes.rpt; \
	done

# Filled GDS with the cells' layouts and the partitions' own GDS
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.odb $(PART_LAYOUT)/final.gds flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(TOP_LAYOUT)/final.def --top tagus_prm \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --lef $(PART_VIEWS)/prm_part.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    --gds $(PART_LAYOUT)/final.gds \
	    --allow-empty fakeram --out $@ > $(TOP_BUILD)/logs/gds_merge.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/gds_merge.log; exit 1)
	@tail -2 $(TOP_BUILD)/logs/gds_merge.log

gds-tagus_prm: $(TOP_LAYOUT)/final.gds
	$(call top_clock_checks,final)
	$(MAKE) --no-print-directory top-modes-final

# The whole sign-off of the top, after the partition's own
signoff-tagus_prm: $(TOP_LAYOUT)/final.gds
	signoff run signoff/tagus_prm.toml

# The top's clock checks must refuse their kept bad inputs
test-checks-tagus_prm:
	@if $(PYTHON) checks/check_clock_tree.py --insertion clk=595 --insertion ctl_clk=714 \
	    --block u_part0=tests/cases/clocks_block_inside.tsv tests/cases/clocks_block_late.tsv > /dev/null; then \
	    echo "check_clock_tree passed a late partition"; exit 1; fi
	@echo "check_clock_tree refused tests/cases/clocks_block_late.tsv"
	@if $(PYTHON) checks/check_clock_tree.py --insertion clk=595 --insertion ctl_clk=714 --related clk,ctl_clk=50 \
	    tests/cases/clocks_control_apart.tsv > /dev/null; then \
	    echo "check_clock_tree passed a control clock far from the core clock"; exit 1; fi
	@echo "check_clock_tree refused tests/cases/clocks_control_apart.tsv"

# Cells and vertical routes in each strip of the final layout
$(TOP_BUILD)/reports/final.strips.rpt: $(TOP_LAYOUT)/final.odb flow/tagus_prm/strip_report.tcl flow/tagus_prm/settings.tcl
	$(call pnr_run,tagus_prm,flow/tagus_prm/strip_report.tcl)
	@cat $@

.PHONY: report-strips
report-strips: $(TOP_BUILD)/reports/final.strips.rpt

# Hold and port delay cells by the paths they serve, and the header and post
# inputs' worst hold at the fast corner and setup at the slow corner
$(TOP_BUILD)/reports/%.hold_cells.rpt: $(TOP_LAYOUT)/%.odb flow/tagus_prm/hold_report.tcl flow/tagus_prm/settings.tcl
	REPORT_STAGE=$* $(call pnr_run,tagus_prm,flow/tagus_prm/hold_report.tcl)
	@mv $(TOP_BUILD)/logs/hold_report.log $(TOP_BUILD)/logs/hold_report.$*.log
	@cat $@

.PHONY: report-hold-cells
report-hold-cells: $(TOP_BUILD)/reports/final.hold_cells.rpt
