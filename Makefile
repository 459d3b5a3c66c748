# buckthorn-xwb build
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

# Speed grade: 1200 is the default and builds into build/, another grade into build/GRADE/.
# Its clk_core period comes from constraints/grades.txt, which every step reads through XWB_GRADE.
GRADE ?= 1200
CORE_PERIOD_NS := $(shell awk '$$1 == "$(GRADE)" {print $$2}' constraints/grades.txt)
ifeq ($(CORE_PERIOD_NS),)
$(error grade $(GRADE) is not in constraints/grades.txt)
endif
export XWB_GRADE := $(GRADE)
ifeq ($(GRADE),1200)
BUILD ?= build
GRADE_SUFFIX :=
else
BUILD ?= build/$(GRADE)
GRADE_SUFFIX := _$(GRADE)
endif
# the sign-off configuration of each level at the grade
SIGNOFF_SLICE := signoff/xwb_slice$(GRADE_SUFFIX).toml
SIGNOFF_TOP := signoff/xwb_top$(GRADE_SUFFIX).toml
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
	THREADS=$(THREADS) GRADE=$(GRADE) BUILD=$(BUILD) SIGNOFF_SLICE=$(SIGNOFF_SLICE) SIGNOFF_TOP=$(SIGNOFF_TOP) scripts/signoff.sh
