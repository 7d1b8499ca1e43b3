# Scan, four-state and flat timing checks

CHECKS_OUT := $(BUILD)/checks
CHECK_STAGE ?= place_detail

# Cell models of the kit, less dff.v, which redefines its flops for
# simulators without UDP support
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

# Clock gate model for the RTL
GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-prm_part scan-tagus_prm xprop-tagus_prm check-output-path flat-timing flat-timing-placed test-check-cases

# Scan shift through every chain
SCAN_NETLIST_prm_part ?= $(BUILD)/prm_part/layout/$(CHECK_STAGE).v
SCAN_NETLIST_tagus_prm ?= $(BUILD)/tagus_prm/layout/$(CHECK_STAGE).v
SCAN_COMMON = --simulator "$(SIM_NETLIST_CMD)" --cell-model $(CELL_MODELS)

scan-prm_part:
	$(PYTHON) checks/scan_shift.py $(SCAN_NETLIST_prm_part) --work $(CHECKS_OUT)/scan/prm_part \
	    $(SCAN_COMMON) --macro-model sim/fakeram7_64x256.sv

# The top's own chains run with the partitions empty, then every chain end
# to end with the partition netlist in each copy
scan-tagus_prm: scan-prm_part
	$(PYTHON) checks/scan_shift.py $(SCAN_NETLIST_tagus_prm) --work $(CHECKS_OUT)/scan/tagus_prm \
	    $(SCAN_COMMON) --macro-model sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
	    --blackbox prm_part=$(SCAN_NETLIST_prm_part)
	$(PYTHON) checks/scan_shift.py $(SCAN_NETLIST_tagus_prm) --work $(CHECKS_OUT)/scan/tagus_prm_flat \
	    $(SCAN_COMMON) --macro-model sim/fakeram_256x128.sv sim/fakeram7_64x256.sv \
	    --blackbox prm_part=$(SCAN_NETLIST_prm_part) --simulate-blocks \
	    --chains-out $(CHECKS_OUT)/scan/tagus_prm.chains.txt

# Four-state simulation of the top RTL through its resets
XPROP_COMMON = --simulator "$(SIM_RTL_CMD)" --cell-model $(GATE_MODEL)

xprop-tagus_prm:
	$(PYTHON) checks/xprop.py --design designs/tagus_prm.json --work $(CHECKS_OUT)/xprop $(XPROP_COMMON) \
	    --define XPROP_POST_PAUSE

# Show that the result data outputs leave their registers through buffers and inverters only
check-output-path: $(BUILD)/tagus_prm/layout/final.odb
	$(PYTHON) checks/check_output_path.py $(BUILD)/tagus_prm/layout/final.v --ports 'res_(hit|index|msg_id|desc)'

# Flat timing of the routed levels, one session a corner and mode
# Each level's final stage writes one SPEF, which serves every corner.
FLAT_TOP_NETLIST ?= $(BUILD)/tagus_prm/layout/final.v
FLAT_PART_NETLIST ?= $(BUILD)/prm_part/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/tagus_prm/parasitics/final.spef
FLAT_PART_SPEF ?= $(BUILD)/prm_part/parasitics/final.spef
FLAT_CLOCKS ?= propagated
FLAT_COMMON = --router "$(PNR_CMD)" --platform $(PLATFORM_DIR) --top tagus_prm --part prm_part \
    --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
    --sdc 'constraints/tagus_prm.{mode}.sdc'

flat-timing:
	$(PYTHON) checks/flat_timing.py $(FLAT_COMMON) --work $(CHECKS_OUT)/flat \
	    --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	    --top-spef '$(FLAT_TOP_SPEF)' --part-spef '$(FLAT_PART_SPEF)' --clocks $(FLAT_CLOCKS)

# Before extraction, parasitics come from each level's placement
FLAT_PLACED_ARGS = --top-netlist $(BUILD)/tagus_prm/layout/place_detail.v \
    --part-netlist $(BUILD)/prm_part/layout/place_detail.v \
    --estimate $(BUILD)/tagus_prm/layout/place_detail.odb $(BUILD)/prm_part/layout/place_detail.odb \
    --view-lib '$(BUILD)/prm_part/views/prm_part_{corner}.lib'

flat-timing-placed:
	$(PYTHON) checks/flat_timing.py $(FLAT_COMMON) --work $(CHECKS_OUT)/flat_placed $(FLAT_PLACED_ARGS) \
	    --clocks $(FLAT_CLOCKS)

# Each check must refuse its kept bad inputs
CASES_OUT := $(CHECKS_OUT)/cases

test-check-cases:
	@mkdir -p $(CASES_OUT)
	$(PYTHON) tests/cases/scan_cut_si.py $(SCAN_NETLIST_prm_part) $(CASES_OUT)/scan_cut.v
	@if $(PYTHON) checks/scan_shift.py $(CASES_OUT)/scan_cut.v --work $(CASES_OUT)/scan_cut $(SCAN_COMMON) \
	    --macro-model sim/fakeram7_64x256.sv > $(CASES_OUT)/scan_cut.log 2>&1; then \
	    echo "scan_shift passed a cut chain"; exit 1; fi
	@grep -E "broken|FAIL" $(CASES_OUT)/scan_cut.log | head -3; echo "scan_shift refused a cut chain"
	@if $(PYTHON) checks/xprop.py --work $(CASES_OUT)/xprop_no_reset $(XPROP_COMMON) \
	    --replace rtl/prm_result_stage.sv=tests/cases/prm_result_stage_no_reset.sv > $(CASES_OUT)/xprop.log 2>&1; then \
	    echo "xprop passed a result stage without reset"; exit 1; fi
	@grep -m 2 "is x" $(CASES_OUT)/xprop.log; tail -1 $(CASES_OUT)/xprop.log; echo "xprop refused a result stage without reset"
	@if $(PYTHON) checks/xprop.py --work $(CASES_OUT)/xprop_no_data_reset $(XPROP_COMMON) \
	    --replace rtl/prm_result_stage.sv=tests/cases/prm_result_stage_no_data_reset.sv > $(CASES_OUT)/xprop_data.log 2>&1; then \
	    echo "xprop passed a result stage without the data reset"; exit 1; fi
	@grep -m 2 "result data" $(CASES_OUT)/xprop_data.log; tail -1 $(CASES_OUT)/xprop_data.log
	@echo "xprop refused a result stage without the data reset"
	@if $(PYTHON) checks/flat_timing.py $(FLAT_COMMON) --work $(CASES_OUT)/flat_absent \
	    --top-netlist $(BUILD)/tagus_prm/layout/place_detail.v --part-netlist $(BUILD)/prm_part/layout/place_detail.v \
	    --top-spef '$(CASES_OUT)/absent.{corner}.spef' --part-spef '$(CASES_OUT)/absent.{corner}.spef' \
	    > $(CASES_OUT)/flat_absent.log 2>&1; then echo "flat_timing passed without SPEF"; exit 1; fi
	@tail -2 $(CASES_OUT)/flat_absent.log; echo "flat_timing refused a SPEF path that does not exist"
	@if $(PYTHON) checks/flat_timing.py $(FLAT_COMMON) --work $(CASES_OUT)/flat_tight $(FLAT_PLACED_ARGS) \
	    --clocks ideal --corners slow --modes func --limits tests/cases/flat_timing_tight.limits \
	    > $(CASES_OUT)/flat_tight.log 2>&1; then echo "flat_timing passed a tightened limit"; exit 1; fi
	@grep -E "FAIL setup|FAIL$$" $(CASES_OUT)/flat_tight.log; echo "flat_timing refused a tightened limit"
