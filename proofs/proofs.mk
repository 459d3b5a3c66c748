# model-checker proofs that mutants which the benches leave alive equal the original RTL (outside CI:
# each job runs up to PROOF_SECONDS); PROOF_JOBS picks some of them, and only it runs the
# top29_slice jobs, which have not decided
PROOF_SECONDS ?= 5400
PROOF_JOBS ?=

.PHONY: prove-mutants

prove-mutants:
	mkdir -p $(BUILD)/proofs
	python3 proofs/mutants.py $(BUILD)/proofs $(PROOF_SECONDS) $(PROOF_JOBS)
