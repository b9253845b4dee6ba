# DAS demodulator chip build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# Extra arguments of the full sign-off run, such as --record
SIGNOFF_ARGS ?=

# Level: das_demod (four frequencies) or das_demod_f3 (three). Each level
# builds in its own folder, so the two can run side by side.
LEVEL ?= das_demod
export LEVEL
CONFIG := signoff/$(LEVEL).toml
ifeq ($(LEVEL),das_demod)
  LEVEL_BUILD := build
else
  LEVEL_BUILD := build/$(LEVEL)
endif

# Flow threads, fixed per level so that each level's runs repeat exactly; a
# value from the environment is not taken, one on the command line is.
# BIST_FAIL with a stuck cell in both phase macros: bits 2F and 2F + 1.
ifeq ($(LEVEL),das_demod)
  LEVEL_THREADS := 8
  BIST_FAULTY_BITS := 300
  BIST_OTHER_BITS := C0
else
  LEVEL_THREADS := 6
  BIST_FAULTY_BITS := C0
  BIST_OTHER_BITS := 300
endif
ifneq ($(origin FLOW_THREADS),command line)
  FLOW_THREADS := $(LEVEL_THREADS)
endif
export FLOW_THREADS

# Flow stages from synthesis through global route
include flow/flow.mk

# Own netlist simulations: scan shift, BIST, four-state reset
include scripts/checks.mk

# Own checks on the final layout: clock insertion, decap and spares, TM2.bR
include scripts/final_checks.mk

# Stuck-at ATPG of the final netlist, and the simulations of its patterns
include atpg/atpg.mk
include scripts/patterns.mk

.PHONY: all cases cases-check model-test bench function early check-placed ci signoff signoff-level signoff-das_demod signoff-das_demod_f3 clean

.DEFAULT_GOAL := all
all: place

# Test cases from the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

model-test:
	$(PYTHON) model/test_das_model.py

# The committed case files are what the generator writes, and no other
# file appears beside them
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain -- tests/cases)" || (git status --short -- tests/cases; exit 1)

# Function: lock, design and bench under the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# The same with coverage and mutants, as CI runs it from RTL freeze on
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-$(LEVEL)

# Constraints and taps of the placed design, every mode and corner
early: $(FLOW_STAGES)/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_STAGES)/5_place.odb --out build/signoff/early-$(LEVEL)

# Continuous integration: model, the bench with coverage and mutants, the
# flow through global placement, the early sign-off check and the floorplan
# check, for each level in turn
ci: model-test cases-check atpg-bin
	$(MAKE) function gplace early check-placed LEVEL=das_demod
	$(MAKE) function gplace early check-placed LEVEL=das_demod_f3

# The floorplan and scan check on the globally placed database
check-placed: $(FLOW_STAGES)/5_place.odb
	CHECK_DB=$(FLOW_STAGES)/5_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl


# Full sign-off of both levels, one after the other. signoff-das_demod and
# signoff-das_demod_f3 run one level each, and can run side by side.
signoff:
	status=0; \
	$(MAKE) signoff-level LEVEL=das_demod || status=1; \
	$(MAKE) signoff-level LEVEL=das_demod_f3 || status=1; \
	exit $$status

signoff-das_demod signoff-das_demod_f3: signoff-%:
	$(MAKE) signoff-level LEVEL=$*

# One level from a clean checkout to GDS and views, then the sign-off
# command at every mode and corner and the project's own checks, each run
# whatever the others give. The grading and simulation of the scan patterns
# need only the views and take longest, so they run beside the rest, their
# output in $(LEVEL_BUILD)/patterns/check.out.
signoff-level: finish views
	@mkdir -p $(PATTERNS_BUILD)
	status=0; \
	$(MAKE) patterns-check FLOW_VARIANT=$(FLOW_VARIANT) > $(PATTERNS_BUILD)/check.out 2>&1 & patterns=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) -D variant=$(FLOW_VARIANT) --out build/signoff/$(LEVEL) || status=1; \
	$(if $(filter das_demod,$(LEVEL)),$(MAKE) synth-check FLOW_VARIANT=$(FLOW_VARIANT) || status=1;) \
	$(MAKE) netlist-sims FLOW_VARIANT=$(FLOW_VARIANT) || status=1; \
	CHECK_DB=$(FLOW_STAGES)/final.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) final-checks FLOW_VARIANT=$(FLOW_VARIANT) CLOCK_SPEF_DIR=build/signoff/$(LEVEL)/parasitics || status=1; \
	wait $$patterns || status=1; \
	echo "Scan patterns:"; grep -h -E '^(PATTERNS [A-Z ]*|COVERAGE CHECK|ATPG) (PASS|FAIL)|Error' $(PATTERNS_BUILD)/check.out; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/checks build/final_checks build/atpg build/patterns build/das_demod_f3
