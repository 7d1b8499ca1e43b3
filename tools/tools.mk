# Tool commands for the flow

THREADS := 8

# Synthesis (script words come from the environment, see tools/synth.tcl)
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REF_CMD = $(SYNTH_TOOL) ref --threads $(THREADS)

# Place and route, with OpenROAD's Tcl
PNR_TOOL := laypnr
PNR_CMD = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Equivalence
EQ_TOOL := eqcheck

# Versions that go into every stamp, so a tool update reruns the flow
TOOL_VERSIONS = $(SYNTH_TOOL)-0.19.0 $(PNR_TOOL)-0.25.0 $(EQ_TOOL)-0.14.0

# Run the synthesis script: $(1) design, $(2) output folder
define synth_run
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(RTL_$(1))" SYNTH_INCLUDE=rtl \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_REPORTS=$(BUILD)/$(1)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_CMD) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# Run one layout stage: $(1) design, $(2) script
define pnr_run
	DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) \
	$(PNR_CMD) -log $(BUILD)/$(1)/logs/$(basename $(notdir $(2))).log $(2) > /dev/null \
	|| (tail -30 $(BUILD)/$(1)/logs/$(basename $(notdir $(2))).log; exit 1)
endef

# Run one layout stage in another build folder: $(1) design, $(2) script, $(3) build folder
define pnr_run_in
	DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(3) \
	$(PNR_CMD) -log $(3)/logs/$(basename $(notdir $(2))).log $(2) > /dev/null \
	|| (tail -30 $(3)/logs/$(basename $(notdir $(2))).log; exit 1)
endef

# Prove a placed netlist against the RTL: $(1) design, $(2) netlist, $(3) work folder.
# A design with several clocks lists them in EQ_CLOCKS_<design>; the check of
# glitches and crossings is then off, and crossings are left to sign-off.
# EQ_RESETS_<design> names the reset inputs, held low for four ticks first.
# The scan outputs leave both sides and scan_en is held low, because the chains
# exist only in the netlist.
define eq_run
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_REF_CMD) --top $(1) -I rtl $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	    --findings $(3)/in/ref.found -o $(3)/in/ref.v $(RTL_$(1)) > $(3)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' $(2) > $(3)/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),'$(abspath $(lib))'))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(or $(EQ_CLOCKS_$(1)),clk),'$(clock)'))]" \
	    $(if $(word 2,$(EQ_CLOCKS_$(1))),"control_rule: off") "constants: {scan_en: 0}" \
	    $(if $(EQ_RESETS_$(1)),"reset: {$(subst @,: ,$(subst $(space),$(comma) ,$(foreach reset,$(EQ_RESETS_$(1)),$(reset)@0)))}" "reset_cycles: 4") \
	    "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" \
	    "report_json: 'report.json'" > $(3)/job.yaml
	cd $(3) && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Simulation in four states, with {files} an argument file and {top} the bench.
# The kit's cell models run with their specify blocks off, because every
# delay and limit in them is zero.
SIM_TOOL := poppy
SIM_NETLIST_CMD = $(SIM_TOOL) sim -nospecify --top {top} -f {files}
SIM_RTL_CMD = $(SIM_TOOL) sim -nospecify --top {top} -f {files}
