# Stuck-at ATPG of the final netlist and the grading of its patterns

ATPG_BUILD := $(LEVEL_BUILD)/atpg
ATPG_BIN := $(ATPG_BUILD)/das_atpg
ATPG_NETLIST ?= $(FLOW_STAGES)/views/$(LEVEL).v
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_CONFLICTS ?= 20000
ATPG_SAT_BUDGET ?= 900
ATPG_MIN_COVERAGE := 95

# The whole run may take this long; the unit timing is in the ATPG record
ATPG_TIME_LIMIT ?= 1800

# Patterns that ship with the design, made on the netlist whose checksum they carry
ATPG_COMMITTED := atpg/$(LEVEL).patterns.gz
ATPG_NEW := $(ATPG_BUILD)/run/$(LEVEL).patterns.gz

.PHONY: atpg atpg-bin atpg-model atpg-update atpg-grade atpg-grade-fault atpg-patterns patterns-check

atpg-bin: $(ATPG_BIN)

$(ATPG_BIN): $(wildcard atpg/*.cpp atpg/*.hpp)
	@test -f /usr/include/cadical.hpp || (echo "CaDiCaL is missing: apt-get install libcadical-dev"; exit 1)
	@mkdir -p $(ATPG_BUILD)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^) -lcadical

atpg-model: $(ATPG_BIN)
	@test -f $(ATPG_NETLIST) || (echo "No netlist $(ATPG_NETLIST): run make views first"; exit 1)
	$(PYTHON) atpg/model.py $(ATPG_NETLIST) $(ATPG_BUILD)/model.txt

# Fault list, chain test, patterns and coverage report of the final netlist
atpg: atpg-model
	@mkdir -p $(ATPG_BUILD)/run
	set -o pipefail; timeout $(ATPG_TIME_LIMIT) $(ATPG_BIN) $(ATPG_BUILD)/model.txt --out $(ATPG_BUILD)/run \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --conflicts $(ATPG_CONFLICTS) --sat-budget $(ATPG_SAT_BUDGET) \
	  --min-coverage $(ATPG_MIN_COVERAGE) 2>&1 | tee $(ATPG_BUILD)/run/atpg.log
	gzip -n -6 -c $(ATPG_BUILD)/run/das_demod.patterns > $(ATPG_NEW)
	@echo "Patterns in $(ATPG_NEW); make atpg-update copies them to $(ATPG_COMMITTED)"

atpg-update:
	@test -f $(ATPG_NEW) || (echo "No $(ATPG_NEW): run make atpg first"; exit 1)
	cp $(ATPG_NEW) $(ATPG_COMMITTED)

# The committed patterns where they were made on this netlist, else new ones
atpg-patterns: atpg-model
	@sum=$$(sha256sum $(ATPG_NETLIST) | cut -d' ' -f1); \
	made=$$(zcat $(ATPG_COMMITTED) 2>/dev/null | sed -n 's/^netlist_sha256 //p' | head -1); \
	if [ "$$sum" = "$$made" ]; then \
	  echo "Using $(ATPG_COMMITTED), made on this netlist ($$sum)"; \
	  zcat $(ATPG_COMMITTED) > $(ATPG_BUILD)/patterns.txt; \
	else \
	  echo "$(ATPG_COMMITTED) was made on netlist $${made:-none}, this one is $$sum: making new patterns"; \
	  $(MAKE) atpg && zcat $(ATPG_NEW) > $(ATPG_BUILD)/patterns.txt; \
	fi

# Fault-simulate the patterns again, check their expected values and the coverage
atpg-grade: atpg-patterns
	@mkdir -p $(ATPG_BUILD)/grade
	set -o pipefail; timeout $(ATPG_TIME_LIMIT) $(ATPG_BIN) $(ATPG_BUILD)/model.txt --grade $(ATPG_BUILD)/patterns.txt \
	  --out $(ATPG_BUILD)/grade --threads $(ATPG_THREADS) --conflicts $(ATPG_CONFLICTS) --sat-budget $(ATPG_SAT_BUDGET) \
	  --min-coverage $(ATPG_MIN_COVERAGE) 2>&1 | tee $(ATPG_BUILD)/grade/grade.log

# The grade on the first 40 patterns alone must fail the coverage limit, and
# on a file with one expected bit flipped must fail on that bit
atpg-grade-fault: atpg-patterns
	@mkdir -p $(ATPG_BUILD)/grade_fault
	awk '/^pattern /{n++} n<=40' $(ATPG_BUILD)/patterns.txt > $(ATPG_BUILD)/grade_fault/first40.txt
	$(ATPG_BIN) $(ATPG_BUILD)/model.txt --grade $(ATPG_BUILD)/grade_fault/first40.txt --out $(ATPG_BUILD)/grade_fault \
	  --threads $(ATPG_THREADS) --conflicts 1 --sat-budget 0 --min-coverage $(ATPG_MIN_COVERAGE) \
	  > $(ATPG_BUILD)/grade_fault/first40.log 2>&1 || true
	@tail -1 $(ATPG_BUILD)/grade_fault/first40.log
	@grep -q '^COVERAGE CHECK FAIL' $(ATPG_BUILD)/grade_fault/first40.log
	awk '!done && /^unload / {for (i = 1; i <= length($$3); i++) { c = substr($$3, i, 1); \
	  if (c == "0" || c == "1") { $$3 = substr($$3, 1, i - 1) (1 - c) substr($$3, i + 1); done = 1; break } } } 1' \
	  $(ATPG_BUILD)/patterns.txt > $(ATPG_BUILD)/grade_fault/flipped.txt
	$(ATPG_BIN) $(ATPG_BUILD)/model.txt --grade $(ATPG_BUILD)/grade_fault/flipped.txt --out $(ATPG_BUILD)/grade_fault \
	  --threads $(ATPG_THREADS) --conflicts 1 --sat-budget 0 > $(ATPG_BUILD)/grade_fault/flipped.log 2>&1 || true
	@tail -1 $(ATPG_BUILD)/grade_fault/flipped.log
	@grep -q 'expected values differ' $(ATPG_BUILD)/grade_fault/flipped.log
	@echo "atpg-grade-fault PASS: the coverage check failed on 40 patterns and the grade on a flipped bit"

# Grade the patterns of this netlist, then simulate them on it
patterns-check:
	status=0; \
	rm -f $(ATPG_BUILD)/patterns.txt; \
	$(MAKE) atpg-grade || status=1; \
	test -f $(ATPG_BUILD)/patterns.txt && $(MAKE) patterns-sims PATTERNS_FILE=$(ATPG_BUILD)/patterns.txt \
	  PATTERNS_NETLIST=$(ATPG_NETLIST) || status=1; \
	exit $$status

# Sampled faults of the grade simulated in Icarus on the netlist: DT faults
# on the pattern that detects them, DT-chain faults on the chain test, ND
# and AU faults on the patterns (every one unless a count is given)
FAULT_SAMPLE_NETLIST ?= $(ATPG_NETLIST)
FAULT_SAMPLE_PATTERNS ?= $(ATPG_BUILD)/patterns.txt
FAULT_SAMPLE_FAULTS ?= $(ATPG_BUILD)/grade/faults.txt
FAULT_SAMPLE_WORK ?= $(ATPG_BUILD)/sample
FAULT_SAMPLE_SEED ?= 1
FAULT_SAMPLE_DT ?= 200
FAULT_SAMPLE_CHAIN ?= 100
FAULT_SAMPLE_ND ?= 25
FAULT_SAMPLE_AU ?= 25
FAULT_SAMPLE_AU_ND_PATTERNS ?= 0
# SRAM read data: unknown, as the grade takes it, or kit for the kit's models
FAULT_SAMPLE_SRAM ?= unknown
FAULT_SAMPLE_JOBS ?= 4

.PHONY: atpg-sample atpg-sample-sims atpg-sample-fault

fault_sample = $(PYTHON) scripts/fault_sample.py --netlist $(FAULT_SAMPLE_NETLIST) \
  --patterns $(FAULT_SAMPLE_PATTERNS) --seed $(FAULT_SAMPLE_SEED) --sram $(FAULT_SAMPLE_SRAM) --jobs $(FAULT_SAMPLE_JOBS)

# Grade the patterns, then simulate the sample
atpg-sample: atpg-grade
	$(MAKE) atpg-sample-sims

atpg-sample-sims:
	@mkdir -p $(FAULT_SAMPLE_WORK)
	set -o pipefail; $(fault_sample) --faults $(FAULT_SAMPLE_FAULTS) --work $(FAULT_SAMPLE_WORK) \
	  --dt $(FAULT_SAMPLE_DT) --chain $(FAULT_SAMPLE_CHAIN) --nd $(FAULT_SAMPLE_ND) --au $(FAULT_SAMPLE_AU) \
	  --au-nd-patterns $(FAULT_SAMPLE_AU_ND_PATTERNS) 2>&1 | tee $(FAULT_SAMPLE_WORK)/sample.out

# Two faults given the wrong class must each make the check fail: a spare
# cell's unused fault (UU) given as DT on pattern 2, next to four real DT
# faults, and a fault that pattern 2 detects given as AU
FAULT_SAMPLE_BAD := $(FAULT_SAMPLE_WORK)_fault

atpg-sample-fault:
	@test -f $(FAULT_SAMPLE_FAULTS) || (echo "No fault list $(FAULT_SAMPLE_FAULTS): run make atpg-grade first"; exit 1)
	@mkdir -p $(FAULT_SAMPLE_BAD)
	awk '/^#/ { print; next } \
	  !spare && $$1 == "UU" && $$5 == "\"spares\"" && $$4 == 1 { $$1 = "DT"; $$7 = 2; print; spare = 1; next } \
	  !moved && /^DT .* (rep|eq) 2 -$$/ { sub(/^DT /, "AU "); sub(/ 2 -$$/, " -1 -"); print; moved = 1; next } \
	  $$1 == "DT" && real < 4 { print; real++ }' $(FAULT_SAMPLE_FAULTS) > $(FAULT_SAMPLE_BAD)/faults.txt
	@grep -E '^(DT spare_|AU )' $(FAULT_SAMPLE_BAD)/faults.txt
	$(fault_sample) --faults $(FAULT_SAMPLE_BAD)/faults.txt --work $(FAULT_SAMPLE_BAD) \
	  --dt 5 --chain 0 --nd 0 --au 1 --au-nd-patterns 3 > $(FAULT_SAMPLE_BAD)/sample.out 2>&1 || true
	@tail -1 $(FAULT_SAMPLE_BAD)/sample.out
	@grep -q '^FAULT SAMPLE FAIL' $(FAULT_SAMPLE_BAD)/sample.out
	@grep -q '^  DT spare_.*: not detected' $(FAULT_SAMPLE_BAD)/sample.out
	@grep -q '^  AU .*: detected' $(FAULT_SAMPLE_BAD)/sample.out
	@echo "atpg-sample-fault PASS: the check failed on the spare cell's fault given as DT and on a detected fault given as AU"
