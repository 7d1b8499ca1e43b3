# Checks of the release 1.5 ECO top

ECO_CHECKS_OUT ?= $(BUILD)/checks-eco
ECO_CHECK_LAYOUT ?= $(BUILD)/tagus_prm_eco/layout
ECO_CHECK_NETLIST ?= $(ECO_CHECK_LAYOUT)/final.v
ECO_CHECK_DEF ?= $(ECO_CHECK_LAYOUT)/final.def
ECO_CHECK_SPEF ?= $(BUILD)/tagus_prm_eco/parasitics/final.spef
ECO_RELEASE_NETLIST ?= $(BUILD)/tagus_prm/layout/final.v
ECO_PART_NETLIST ?= $(BUILD)/prm_part/layout/final.v
ECO_DESIGN ?= designs/tagus_prm_eco.json
ECO_RTL_DIR ?= $(or $(ECO_TREE),$(BUILD)/eco)/rtl

# Spare cells that the fix uses, as planned
ECO_USED_SPARES ?= spare_axi_02_nand3_0 spare_axi_02_inv_0 spare_axi_02_ao22_0 spare_axi_02_nor2_0 \
    spare_axi_02_nor2_1 spare_axi_02_aoi21_0 spare_axi_02_sdfh_0 \
    spare_axi_01_nand3_0 spare_axi_01_nor2_0 spare_axi_01_nor2_1 spare_axi_01_nand2_0 spare_axi_01_oai21_0 \
    spare_west_13_nand2_0 spare_west_13_inv_0
ECO_USED_FLOPS = $(foreach name,$(ECO_USED_SPARES),$(if $(findstring _sdfh_,$(name)),$(name)))
ECO_USED_LIST = $(subst $(space),$(comma),$(strip $(ECO_USED_SPARES)))

.PHONY: checks-eco scan-eco xprop-eco flat-timing-eco check-output-path-eco hold-area-eco check-spares-eco \
    test-checks-eco

checks-eco: scan-eco xprop-eco flat-timing-eco check-output-path-eco hold-area-eco check-spares-eco

# The layout files are not prerequisites, so that no check starts a layout
define eco_need
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# Every chain end to end with the partition netlist in each copy, against
# the chains of release 1.4
ECO_SCAN_ARGS = $(SCAN_COMMON) --macro-model sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
    --blackbox prm_part=$(ECO_PART_NETLIST) --simulate-blocks \
    $(addprefix --used-spare ,$(ECO_USED_FLOPS)) --reference $(ECO_RELEASE_NETLIST)

scan-eco:
	$(call eco_need,$(ECO_CHECK_NETLIST) $(ECO_PART_NETLIST) $(ECO_RELEASE_NETLIST))
	$(PYTHON) checks/scan_shift.py $(ECO_CHECK_NETLIST) --work $(ECO_CHECKS_OUT)/scan/tagus_prm_eco $(ECO_SCAN_ARGS) \
	    --chains-out $(ECO_CHECKS_OUT)/scan/tagus_prm.chains.txt

# Four-state simulation of the patched RTL, with the post pause through each reset
ECO_XPROP_ARGS = --design $(ECO_DESIGN) $(XPROP_COMMON) --define XPROP_POST_PAUSE

xprop-eco: eco-tree
	$(PYTHON) checks/xprop.py --work $(ECO_CHECKS_OUT)/xprop $(ECO_XPROP_ARGS)

# Flat timing with the ECO top in place of the release 1.4 top
ECO_FLAT_ARGS = $(FLAT_COMMON) --part-netlist $(FLAT_PART_NETLIST) --part-spef '$(FLAT_PART_SPEF)' \
    --top-spef '$(ECO_CHECK_SPEF)' --clocks $(FLAT_CLOCKS) $(addprefix --used-spare ,$(ECO_USED_FLOPS))

flat-timing-eco:
	$(PYTHON) checks/flat_timing.py $(ECO_FLAT_ARGS) --work $(ECO_CHECKS_OUT)/flat --top-netlist $(ECO_CHECK_NETLIST)

check-output-path-eco:
	$(call eco_need,$(ECO_CHECK_NETLIST))
	$(PYTHON) checks/check_output_path.py $(ECO_CHECK_NETLIST) --ports 'res_(hit|index|msg_id|desc)'

hold-area-eco:
	$(call eco_need,$(ECO_CHECK_DEF))
	$(PYTHON) checks/check_hold_area.py $(TOP_CELL_LEFS) $(ECO_CHECK_DEF)

# Used spares are found in the layout and compared with the plan
ECO_SPARE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py --reach-note

check-spares-eco:
	$(call eco_need,$(ECO_CHECK_DEF))
	$(ECO_SPARE_CHECK) --eco-used $(ECO_USED_LIST) $(ECO_CHECK_DEF)

# Run a check that must refuse a bad input: $(1) check, $(2) log, $(3) text
# of its log, $(4) the input, then the command
define eco_refuse
	@if $(5) > $(2) 2>&1; then echo "$(1) passed $(strip $(4)); see $(2)"; exit 1; fi
	@grep -qF -- '$(3)' $(2) || { tail -5 $(2); echo "$(1) failed on $(strip $(4)), but not for: $(3)"; exit 1; }
	@grep -F -m 3 -- '$(3)' $(2) | sed 's/^/    /'
	@echo "$(1) refused $(strip $(4))"
endef

ECO_CASES := $(ECO_CHECKS_OUT)/cases
ECO_CASE = $(PYTHON) tests/cases/eco_cases.py
ECO_FLOP = $(firstword $(ECO_USED_FLOPS))
ECO_UNEXPECTED_LIST = $(subst $(space),$(comma),$(strip $(filter-out spare_west_13_inv_0,$(ECO_USED_SPARES)) \
    spare_west_13_inv_1))

test-checks-eco: eco-tree
	$(call eco_need,$(ECO_CHECK_NETLIST) $(ECO_CHECK_DEF) $(ECO_CHECK_SPEF) $(ECO_RELEASE_NETLIST))
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)

	@echo "test-checks-eco: scan shift"
	$(ECO_CASE) netlist $(ECO_CHECK_NETLIST) $(ECO_CASES)/scan_si_tie.v --pin $(ECO_FLOP)/SI --to tie
	$(call eco_refuse,scan_shift,$(ECO_CASES)/scan_si_tie.log,used spare flop $(ECO_FLOP) is on no chain,\
	    the used spare flop with its SI on the tie net,\
	    $(PYTHON) checks/scan_shift.py $(ECO_CASES)/scan_si_tie.v --work $(ECO_CASES)/scan_si_tie $(ECO_SCAN_ARGS))
	$(ECO_CASE) netlist $(ECO_CHECK_NETLIST) $(ECO_CASES)/scan_si_open.v --pin $(ECO_FLOP)/SI --to open
	$(call eco_refuse,scan_shift,$(ECO_CASES)/scan_si_open.log,used spare flop $(ECO_FLOP) is on no chain,\
	    the chain cut at the used spare flop,\
	    $(PYTHON) checks/scan_shift.py $(ECO_CASES)/scan_si_open.v --work $(ECO_CASES)/scan_si_open $(ECO_SCAN_ARGS))
	$(call eco_refuse,scan_shift,$(ECO_CASES)/scan_same.log,FAIL against the reference,\
	    the ECO netlist as its own reference,\
	    $(PYTHON) checks/scan_shift.py $(ECO_CHECK_NETLIST) --work $(ECO_CASES)/scan_same \
	    $(ECO_SCAN_ARGS) --reference $(ECO_CHECK_NETLIST))

	@echo "test-checks-eco: four-state simulation"
	$(ECO_CASE) rtl $(ECO_RTL_DIR)/prm_regfile.sv $(ECO_CASES)/prm_regfile_no_pause_reset.sv --register post_pause_q
	$(call eco_refuse,xprop,$(ECO_CASES)/xprop_no_pause_reset.log,u_regfile.post_pause_q in phase 0 is x,\
	    a register file whose post_pause_q has no reset,\
	    $(PYTHON) checks/xprop.py --work $(ECO_CASES)/xprop_no_pause_reset $(ECO_XPROP_ARGS) \
	    --replace $(ECO_RTL_DIR)/prm_regfile.sv=$(ECO_CASES)/prm_regfile_no_pause_reset.sv)

	@echo "test-checks-eco: flat timing"
	$(ECO_CASE) netlist $(ECO_CHECK_NETLIST) $(ECO_CASES)/clock_tie.v --pin $(ECO_FLOP)/CLK --to tie
	$(call eco_refuse,flat_timing,$(ECO_CASES)/flat_clock_tie.log,FAIL used_spares,\
	    the used spare flop with its clock on the tie net,\
	    $(PYTHON) checks/flat_timing.py $(ECO_FLAT_ARGS) --work $(ECO_CASES)/flat_clock_tie \
	    --top-netlist $(ECO_CASES)/clock_tie.v --corners slow --modes func)

	@echo "test-checks-eco: spare cells"
	$(ECO_CASE) def $(ECO_CHECK_DEF) $(ECO_CASES)/used_input_tied.def --pin spare_axi_02_nand3_0/A --to tie
	$(call eco_refuse,check_floorplan,$(ECO_CASES)/used_input_tied.log,FAIL used spare inputs off the tie nets,\
	    a used spare with an input on the tie net,\
	    $(ECO_SPARE_CHECK) --eco-used $(ECO_USED_LIST) $(ECO_CASES)/used_input_tied.def)
	$(ECO_CASE) def $(ECO_CHECK_DEF) $(ECO_CASES)/unused_input_moved.def --pin spare_axi_02_nand2_0/A --to eco_write
	$(call eco_refuse,check_floorplan,$(ECO_CASES)/unused_input_moved.log,FAIL unused spare inputs driven by a spare tie cell alone,\
	    an unused spare with an input off the tie net,\
	    $(ECO_SPARE_CHECK) --eco-used $(ECO_USED_LIST) $(ECO_CASES)/unused_input_moved.def)
	$(call eco_refuse,check_floorplan,$(ECO_CASES)/unexpected.log,FAIL used spares match the 14 expected,\
	    the ECO layout against a plan that names another inverter,\
	    $(ECO_SPARE_CHECK) --eco-used $(ECO_UNEXPECTED_LIST) $(ECO_CHECK_DEF))
	@echo "test-checks-eco: every bad input refused"
