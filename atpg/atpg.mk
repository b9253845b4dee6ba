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
