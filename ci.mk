# Continuous integration

CI_OUT := $(BUILD)/ci

.PHONY: ci test-unit test-bench function-prm_part function-tagus_prm early-prm_part early-tagus_prm

# Run the unit benches
test-unit:
	bash tests/unit/run_part.sh
	bash tests/unit/run_regfile.sh
	bash tests/unit/run_top.sh

# Run the bench with its assertions, which sign-off's bench runs leave out
test-bench:
	BENCH_BUILD=$(BUILD)/bench bash tb/run.sh

# Hold the RTL and bench to sign-off's function checks, line and branch coverage included
function-tagus_prm:
	signoff run signoff/tagus_prm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tagus_prm.function

function-prm_part:
	signoff run signoff/prm_part.toml --only lock,design,bench,coverage --out $(CI_OUT)/prm_part.function

# Judge constraints and taps before routing
early-prm_part: place-prm_part
	signoff run signoff/prm_part.toml --early $(BUILD)/prm_part/layout/place_detail.def --out $(CI_OUT)/prm_part.early

early-tagus_prm: synth-tagus_prm
	signoff run signoff/tagus_prm.toml --early $(BUILD)/tagus_prm/synth/tagus_prm.v --out $(CI_OUT)/tagus_prm.early

ci: test-unit test-bench test-checks model-test function-tagus_prm function-prm_part \
    place-prm_part check-prm_part equiv-prm_part early-prm_part early-tagus_prm
	@echo "ci: every step passed"

# Install the model checker, which only make model needs
.PHONY: setup-model
setup-model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
