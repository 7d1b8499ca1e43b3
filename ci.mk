# Continuous integration

CI_OUT := $(BUILD)/ci
CI_LOGS := $(CI_OUT)/logs
CI_START := $(shell date +%s)

# The partition is laid out through detailed placement, which legalizes the
# spare cells with the design
CI_PLACED := $(BUILD)/prm_part/layout/place_detail
CI_ESTIMATE := $(CI_OUT)/prm_part
CI_VIEWS := $(CI_ESTIMATE)/views

.PHONY: ci ci-steps test-unit test-bench function-tagus_prm function-prm_part test-gaps \
    stitch-prm_part check-stitch-prm_part equiv-stitch-prm_part early-prm_part \
    views-estimate-prm_part early-tagus_prm

# Run the unit benches
test-unit:
	bash tests/unit/run_part.sh
	bash tests/unit/run_regfile.sh
	bash tests/unit/run_top.sh
	bash tests/unit/run_sram_clock.sh
	bash tests/unit/run_sram_clock.sh bad
	DESC_PORTS_SIMULATOR='$(SIM_RTL_CMD)' bash tests/unit/run_desc_ports.sh
	DESC_PORTS_SIMULATOR='$(SIM_RTL_CMD)' bash tests/unit/run_desc_ports.sh bad

# Run the bench with its assertions in the four-state simulator
# Sign-off's bench runs leave the assertions out, and they run here instead.
# The simulator builds the bench in seconds, where the default Verilator build
# of tb/run.sh takes about ten minutes a configuration.
test-bench:
	BENCH_BUILD=$(BUILD)/bench BENCH_SIMULATOR='$(SIM_RTL_CMD)' bash tb/run.sh

# Run the bench of the reset and pause cases that the locked bench leaves
# out, then each of its checks on a wrong expectation
test-gaps:
	BENCH_BUILD=$(BUILD)/gaps BENCH_SIMULATOR='$(SIM_RTL_CMD)' bash tb/run_gaps.sh
	BENCH_BUILD=$(BUILD)/gaps BENCH_SIMULATOR='$(SIM_RTL_CMD)' bash tb/run_gaps.sh --bad

# Hold the RTL and benches to sign-off's function checks
function-tagus_prm:
	signoff run signoff/tagus_prm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tagus_prm.function

function-prm_part:
	signoff run signoff/prm_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/prm_part.function


# Lay out the partition through detailed placement
stitch-prm_part: $(CI_PLACED).odb

# Hold the placed partition to the floorplan, scan and spare targets
check-stitch-prm_part: $(CI_PLACED).odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/check_floorplan.py \
	    --floorplan $(BUILD)/prm_part/layout/floorplan.def $(CI_PLACED).def

# Prove the placed netlist equal to the RTL
$(CI_OUT)/prm_part.equiv/passed: $(CI_PLACED).odb $(RTL_prm_part) tools/tools.mk
	@echo "equivalence: prm_part, placed"
	$(call eq_run,prm_part,$(CI_PLACED).v,$(CI_OUT)/prm_part.equiv)
	@touch $@

equiv-stitch-prm_part: $(CI_OUT)/prm_part.equiv/passed

# Judge the partition's constraints and taps before routing
early-prm_part: $(CI_PLACED).odb
	signoff run signoff/prm_part.toml --early $(CI_PLACED).def --out $(CI_OUT)/prm_part.early

# Estimate the partition's views from the placement
# The early checks judge constraints, not slack, so the routed partition is
# not needed. Its views have the same pins and arcs as these.
$(CI_VIEWS)/.done: $(CI_PLACED).odb flow/write_views.tcl flow/corners.tcl
	@mkdir -p $(CI_ESTIMATE)/layout $(CI_ESTIMATE)/logs
	@ln -sf $(abspath $(CI_PLACED).odb) $(CI_ESTIMATE)/layout/final.odb
	@set -e; for corner in slow typical fast; do \
	    echo "views: prm_part $$corner, estimated from the placement"; \
	    VIEW_CORNER=$$corner $(call pnr_run_in,prm_part,flow/write_views.tcl,$(CI_ESTIMATE)); \
	    mv $(CI_ESTIMATE)/logs/write_views.log $(CI_ESTIMATE)/logs/write_views.$$corner.log; \
	done
	@touch $@

# Copy the estimate to where the configurations read the views
# A build that holds the routed partition's views keeps them. Without their
# .done the flow still rewrites the views before it uses them.
views-estimate-prm_part: $(CI_VIEWS)/.done
	@if [ -e $(PART_VIEW_DIR)/.done ]; then \
	    echo "views: the routed partition's views stay in $(PART_VIEWS)"; \
	else \
	    mkdir -p $(PART_VIEWS); \
	    cp $(CI_VIEWS)/prm_part.lef $(foreach corner,slow typical fast,$(CI_VIEWS)/prm_part_$(corner).lib) $(PART_VIEWS)/; \
	    echo "views: estimate copied to $(PART_VIEWS)"; \
	fi

# Judge the top's constraints on its synthesized netlist
# Synthesis runs with the partition's views as they stand, so the routing
# and view stages behind them are not run.
early-tagus_prm: views-estimate-prm_part
	$(MAKE) --no-print-directory -o $(PART_VIEW_DIR)/.done synth-tagus_prm
	signoff run signoff/tagus_prm.toml --early $(TOP_BUILD)/synth/tagus_prm.v --out $(CI_OUT)/tagus_prm.early

# Run each step with its output in a log of its own, and time it
# The steps run in two lanes, one led by the top's mutant check and the other
# by the partition's layout.
CI_JOBS := 2
CI_LANE_TOP := function-tagus_prm test-unit test-bench test-gaps model-test
CI_LANE_PART := stitch-prm_part test-checks check-stitch-prm_part equiv-stitch-prm_part early-prm_part \
    views-estimate-prm_part early-tagus_prm function-prm_part
CI_STEPS := $(addprefix ci-,$(CI_LANE_TOP) $(CI_LANE_PART))

.PHONY: $(CI_STEPS)

$(CI_STEPS): ci-%:
	@mkdir -p $(CI_LOGS)
	@echo "ci step: $* started"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1 || status=$$?; \
	cat $(CI_LOGS)/$*.log; \
	line="ci step: $* $$(( $$(date +%s) - start )) s$$(test $$status -eq 0 || echo ', failed')"; \
	echo "$$line"; echo "$$line" >> $(CI_LOGS)/steps.log; \
	exit $$status

# Order each lane
# The partition's lane also keeps apart the makes that rewrite the same
# stamps, because two at once can each take the other's half-written hash.
# The checks' bad inputs read the platform copy's LEF, so they follow the layout.
ci-test-unit: | ci-function-tagus_prm
ci-test-bench: | ci-test-unit
ci-test-gaps: | ci-test-bench
ci-model-test: | ci-test-gaps

ci-test-checks: | ci-stitch-prm_part
ci-check-stitch-prm_part: | ci-test-checks
ci-equiv-stitch-prm_part: | ci-check-stitch-prm_part
ci-early-prm_part: | ci-equiv-stitch-prm_part
ci-views-estimate-prm_part: | ci-early-prm_part
ci-early-tagus_prm: | ci-views-estimate-prm_part
ci-function-prm_part: | ci-early-tagus_prm

ci-steps: $(CI_STEPS)

ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going ci-steps; status=$$?; \
	echo "ci: step times"; cat $(CI_LOGS)/steps.log 2> /dev/null; \
	for step in $(CI_STEPS:ci-%=%); do \
	    grep -qs "^ci step: $$step " $(CI_LOGS)/steps.log || echo "ci step: $$step not run"; \
	done; \
	echo "ci: $$(( $$(date +%s) - $(CI_START) )) s in all"; \
	if [ $$status -eq 0 ]; then echo "ci: every step passed"; else echo "ci: a step failed"; fi; \
	exit $$status

# Install the model checker, which only make model needs
.PHONY: setup-model
setup-model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
