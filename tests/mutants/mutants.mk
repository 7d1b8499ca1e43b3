# Surviving mutants beside the real top

MUTANT_COMPARE_OUT ?= $(BUILD)/mutant_compare
MUTANT_REPORT ?= $(BUILD)/signoff/tagus_prm/report.json

.PHONY: mutant-compare mutant-compare-case

# Compare every output in the bench's twelve runs, for the survivors of the last sign-off
mutant-compare:
	$(PYTHON) tests/mutants/mutant_compare.py --mutants tests/mutants/survivors.json \
	    $(if $(wildcard $(MUTANT_REPORT)),--report $(MUTANT_REPORT)) --out $(MUTANT_COMPARE_OUT)/survivors

# The comparison must refuse a mutant whose outputs differ
mutant-compare-case:
	@mkdir -p $(MUTANT_COMPARE_OUT)
	@if $(PYTHON) tests/mutants/mutant_compare.py --mutants tests/mutants/caught.json --runs "+test=capacity" \
	    --out $(MUTANT_COMPARE_OUT)/caught > $(MUTANT_COMPARE_OUT)/caught.log 2>&1; then \
	    echo "mutant_compare passed a mutant that changes an output"; exit 1; fi
	@grep -m 2 "differs at" $(MUTANT_COMPARE_OUT)/caught.log; tail -1 $(MUTANT_COMPARE_OUT)/caught.log
	@echo "mutant_compare refused a mutant that changes an output"
