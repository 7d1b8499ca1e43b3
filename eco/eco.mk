# Release 1.5: the post pause as a metal-only ECO on the release 1.4 top

include tools/eco.mk

ECO_TREE ?= $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-tree eco-bench eco-unit

# Lay out the patched sources beside copies of the frozen ones
# The frozen release 1.4 sources stay as they are, so that make still builds
# the release 1.4 layouts; the tree holds rtl/, sim/, tb/ and tests/unit/.
$(ECO_TREE)/.done: $(ECO_PATCHES) $(wildcard rtl/*.sv sim/*.sv tb/* tests/unit/*)
	@echo "eco: patched sources in $(ECO_TREE)"
	@rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/sim $(ECO_TREE)/tb $(ECO_TREE)/tests
	@mkdir -p $(ECO_TREE)/tests
	@cp -r rtl sim tb $(ECO_TREE)/
	@cp -r tests/unit $(ECO_TREE)/tests/unit
	@set -e; for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_TREE) < $$patch; done
	@touch $@

eco-tree: $(ECO_TREE)/.done

# Run the patched bench and the patched register file bench
eco-bench: $(ECO_TREE)/.done
	BENCH_BUILD=$(abspath $(ECO_TREE))/bench BENCH_SIMULATOR='$(SIM_RTL_CMD)' bash $(ECO_TREE)/tb/run.sh

eco-unit: $(ECO_TREE)/.done
	bash $(ECO_TREE)/tests/unit/run_regfile.sh

# The ECO's layout, from the routed release 1.4 top
ECO_BUILD := $(BUILD)/tagus_prm_eco
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_SS_LIBS = $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*))
ECO_GROUPS := write_=axi_02 data1_=axi_02 control_=axi_02 read_=axi_01

.PHONY: eco-layout eco-gds

# Find the tap nets by their function in the released netlist
$(ECO_BUILD)/stamps/taps.hash: $(TOP_LAYOUT)/final.odb flow/eco_taps.py FORCE
	$(stamp_update)

$(ECO_BUILD)/eco_taps.tcl: $(ECO_BUILD)/stamps/taps.hash
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON) flow/eco_taps.py $(TOP_LAYOUT)/final.v --def $(TOP_LAYOUT)/final.def \
	    $(foreach lib,$(ECO_SS_LIBS),--lib $(lib)) $(foreach group,$(ECO_GROUPS),--group $(group)) \
	    --out $@ --report $(ECO_BUILD)/reports/eco_taps.rpt

# Rewire the spares and route the changed nets
$(ECO_BUILD)/stamps/metal_eco.hash: $(TOP_LAYOUT)/final.odb $(ECO_BUILD)/eco_taps.tcl flow/tagus_prm/metal_eco.tcl \
    flow/tagus_prm/eco_settings.tcl $(TOP_LAYOUT_COMMON) $(TOP_LATE_COMMON) FORCE
	$(stamp_update)

$(ECO_LAYOUT)/final.odb: $(ECO_BUILD)/stamps/metal_eco.hash
	@echo "layout: tagus_prm metal ECO"
	@mkdir -p $(ECO_LAYOUT) $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/reports/eco_estimate.* $(ECO_BUILD)/reports/eco_routed.*
	$(call pnr_run_in,tagus_prm,flow/tagus_prm/metal_eco.tcl,$(ECO_BUILD))
	@grep "^metal_eco: .* wiring faults\|^report: final" $(ECO_BUILD)/logs/metal_eco.log

eco-layout: $(ECO_LAYOUT)/final.odb

# GDS of the ECO top, merged as the release 1.4 top's is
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

eco-gds: $(ECO_LAYOUT)/final.gds

# Synthesis of the patched RTL, which sign-off compares with the ECO's netlist
ECO_RTL := $(addprefix $(ECO_TREE)/,$(RTL_tagus_prm))

$(ECO_BUILD)/stamps/synth.hash: $(ECO_TREE)/.done constraints/tagus_prm.func.sdc tools/synth.tcl tools/tools.mk \
    $(PLATFORM_STAMP) $(PART_VIEWS)/prm_part_slow.lib FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; cat $(ECO_RTL) constraints/tagus_prm.func.sdc tools/synth.tcl tools/tools.mk \
	    $(PLATFORM_STAMP) $(PART_VIEWS)/prm_part_slow.lib; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi

$(ECO_BUILD)/synth/tagus_prm.v: $(ECO_BUILD)/stamps/synth.hash $(BUILD)/platform/.done
	@echo "synthesis: tagus_prm with the post pause"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_run_in,tagus_prm,$(@D),$(ECO_RTL),$(ECO_TREE)/rtl)
	$(PYTHON) checks/check_slvt.py $@

.PHONY: eco-synth equiv-final-eco
eco-synth: $(ECO_BUILD)/synth/tagus_prm.v

# Prove the ECO's routed netlist against the patched RTL
equiv-final-eco: $(ECO_LAYOUT)/final.odb $(ECO_BUILD)/synth/tagus_prm.v
	$(call eq_run_in,tagus_prm,$(ECO_LAYOUT)/final.v,$(ECO_BUILD)/equiv_final,$(ECO_RTL),$(ECO_TREE)/rtl,$(ECO_BUILD)/synth/stages)

# Views of the ECO top, one corner a session
ECO_VIEW_DIR := $(ECO_BUILD)/views

$(ECO_VIEW_DIR)/.done: $(ECO_LAYOUT)/final.odb flow/write_views.tcl flow/corners.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	@set -e; for corner in slow typical fast; do \
	    echo "views: tagus_prm ECO $$corner"; \
	    VIEW_CORNER=$$corner $(call pnr_run_in,tagus_prm,flow/write_views.tcl,$(ECO_BUILD)); \
	    mv $(ECO_BUILD)/logs/write_views.log $(ECO_BUILD)/logs/write_views.$$corner.log; \
	done
	@touch $@

.PHONY: views-eco
views-eco: $(ECO_VIEW_DIR)/.done

# Cells, pins, blockages and the power grid of the DEF stay as released, and
# only the ECO's nets change their wiring. The router may move a few
# neighbours' wires to make way (one in run eco-1).
ECO_OTHER_NETS := 4

.PHONY: check-eco-def test-check-eco-def
check-eco-def: $(ECO_LAYOUT)/final.odb
	$(PYTHON) checks/check_eco_def.py $(TOP_LAYOUT)/final.def $(ECO_LAYOUT)/final.def \
	    --nets $(ECO_BUILD)/reports/eco_nets.txt --max-other $(ECO_OTHER_NETS)

# The check must refuse an ECO DEF with one power via moved
test-check-eco-def: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(BUILD)/checks/eco_def
	$(PYTHON) tests/cases/eco_def_cases.py $(ECO_LAYOUT)/final.def $(BUILD)/checks/eco_def
	@if $(PYTHON) checks/check_eco_def.py $(TOP_LAYOUT)/final.def $(BUILD)/checks/eco_def/power_via.def \
	    --nets $(ECO_BUILD)/reports/eco_nets.txt --max-other $(ECO_OTHER_NETS) > $(BUILD)/checks/eco_def/power_via.log; then \
	    echo "check_eco_def passed a moved power via"; exit 1; fi
	@grep "FAIL SPECIALNETS" $(BUILD)/checks/eco_def/power_via.log
	@echo "check_eco_def refused a moved power via"

# Map of the used spares and the ECO's wires along the west edge
$(ECO_BUILD)/reports/eco_map.png: $(ECO_LAYOUT)/final.odb flow/eco_map.py flow/spare_map.py
	PYTHONPATH=flow $(PYTHON) flow/eco_map.py $(ECO_LAYOUT)/final.def \
	    $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a fakeram_256x128,--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	    --lef $(PART_VIEWS)/prm_part.lef --nets $(ECO_BUILD)/reports/eco_nets.txt \
	    --used $(ECO_BUILD)/reports/eco_spares.rpt --window 0 0 45 150 --scale 6 --out $@

.PHONY: eco-map
eco-map: $(ECO_BUILD)/reports/eco_map.png

# Mutants of the new logic, each of which the patched bench must catch
ECO_MUTANT_RUNS := "+test=pause" "+test=registers" "+test=flush" "+test=core_reset" "+test=ctl_reset"
ECO_MUTANTS = $(PYTHON) tests/mutants/eco_mutants.py --tree $(ECO_TREE) --simulator '$(SIM_RTL_CMD)' \
    $(foreach run,$(ECO_MUTANT_RUNS),--run $(run))

.PHONY: eco-mutants test-eco-mutants
eco-mutants: $(ECO_TREE)/.done
	$(ECO_MUTANTS) --mutants tests/mutants/eco_mutants.json --work $(ECO_BUILD)/mutants

# The check must fail on a mutant that changes nothing
test-eco-mutants: $(ECO_TREE)/.done
	@mkdir -p $(ECO_BUILD)
	@if $(ECO_MUTANTS) --mutants tests/mutants/eco_mutants_noop.json --work $(ECO_BUILD)/mutants_noop \
	    > $(ECO_BUILD)/mutants_noop.log 2>&1; then echo "eco_mutants passed a mutant that changes nothing"; exit 1; fi
	@grep "SURVIVED\|FAIL" $(ECO_BUILD)/mutants_noop.log
	@echo "eco_mutants refused a mutant that changes nothing"
