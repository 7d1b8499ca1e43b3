# Tool commands of the release 1.2 ECO, on the patched copy of the sources

# Synthesize a design from other sources: $(1) design, $(2) output folder,
# $(3) sources, $(4) include folder, $(5) reports folder
define synth_run_from
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(3)" SYNTH_INCLUDE=$(4) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_REPORTS=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_CMD) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# Run one layout stage in another build folder: $(1) design, $(2) script, $(3) build folder
define pnr_run_in
	DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(3) \
	$(PNR_CMD) -log $(3)/logs/$(basename $(notdir $(2))).log $(2) > /dev/null \
	|| (tail -30 $(3)/logs/$(basename $(notdir $(2))).log; exit 1)
endef

# Prove a netlist against RTL from other sources: $(1) design, $(2) netlist,
# $(3) work folder, $(4) sources, $(5) include folder, $(6) stages of the
# synthesis that the netlist grew from, $(7) stages of the sources' own
# synthesis. The settings are those of eq_run. With the stages of the
# patched RTL alone, the ECO's routed top stayed INCONCLUSIVE after 1,800 s,
# because its logic grew from the release 1.1 synthesis; with both it is
# proved in about a minute.
define eq_run_from
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_REF_CMD) --top $(1) -I $(5) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	    --findings $(3)/in/ref.found -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' $(2) > $(3)/in/net.v
	cp -r $(6) $(3)/in/start_stages
	cp -r $(7) $(3)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),'$(abspath $(lib))'))]" \
	    "mode: replace" "golden_x: $(if $(EQ_X_DONT_CARE_$(1)),dont_care,free)" "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(or $(EQ_CLOCKS_$(1)),clk),'$(clock)'))]" \
	    $(if $(word 2,$(EQ_CLOCKS_$(1))),"control_rule: off") "constants: {scan_en: 0}" \
	    $(if $(EQ_RESETS_$(1)),"reset: {$(subst @,: ,$(subst $(space),$(comma) ,$(foreach reset,$(EQ_RESETS_$(1)),$(reset)@0)))}" "reset_cycles: 4") \
	    "hints: ['in/start_stages', 'in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" \
	    "report_json: 'report.json'" > $(3)/job.yaml
	cd $(3) && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef
