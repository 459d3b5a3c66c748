# equivalence jobs for mutants that the benches leave alive; MUTANT_JOBS picks some of them
MUTANT_JOBS ?=
MUTANT_EQUIV_RUN = $(realpath $(BUILD))/h_mutants/equiv

.PHONY: equiv-mutants

equiv-mutants:
	mkdir -p $(BUILD)/h_mutants/equiv
	python3 tools/equiv/mutants.py $(MUTANT_EQUIV_RUN) $(THREADS) $(MUTANT_JOBS)
