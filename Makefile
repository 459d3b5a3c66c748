# buckthorn-xwb build
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: help
help:
	@echo "targets: model bench synth place route gds ci signoff handoff clean"

include $(wildcard tools/*.mk)
include $(wildcard model/model.mk)
include $(wildcard proofs/proofs.mk)
include $(wildcard tb/tb.mk)
include $(wildcard flow/flow.mk)
include $(wildcard scripts/scripts.mk)
include $(wildcard scripts/checks.mk)
include $(wildcard scripts/timing.mk)
include $(wildcard scripts/power.mk)
include $(wildcard scripts/handoff.mk)

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# landing checks, as CI runs them
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh

# every level from synthesis to GDS, the sign-off command at each level, and the own checks
.PHONY: signoff
signoff:
	THREADS=$(THREADS) scripts/signoff.sh
