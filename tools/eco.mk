# Tool commands for the release 1.5 ECO, on sources other than rtl/

# Run the synthesis script: $(1) design, $(2) output folder, $(3) sources,
# $(4) include folder
define synth_run_in
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(3)" SYNTH_INCLUDE=$(4) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_REPORTS=$(2)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_CMD) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# Prove a netlist against other sources, as eq_run does: $(1) design,
# $(2) netlist, $(3) work folder, $(4) sources, $(5) include folder,
# $(6) synthesis stages for hints
define eq_run_in
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_REF_CMD) --top $(1) -I $(5) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	    --findings $(3)/in/ref.found -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' $(2) > $(3)/in/net.v
	cp -r $(6) $(3)/in/stages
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
