# Scan pattern simulations on the final netlist: parallel load, serial with SDF, planted faults

PYTHON ?= python3
PATTERNS_BUILD := $(LEVEL_BUILD)/patterns
PATTERNS_FILE ?= atpg/$(LEVEL).patterns.gz
PATTERNS_NETLIST ?= $(FLOW_STAGES)/views/$(LEVEL).v
PATTERNS_DB ?= $(FLOW_STAGES)/final.odb
PATTERNS_SPEF_DIR ?= $(FLOW_STAGES)/views

# Stuck-at patterns shifted in after the flush in each serial run
PATTERNS_SERIAL ?= 16

# Fault planted for the expect-failure run, instance/pin=value
PATTERNS_STUCK ?= u_core.u_channelizer.freq[2].u_cic_q.comb_delay1[10]$$_DFF_PN0_/D=0

.PHONY: patterns-sims patterns-parallel patterns-serial-slow patterns-serial-fast patterns-sdf patterns-faults

patterns_run = $(PYTHON) scripts/patterns_check.py
patterns_inputs = --netlist $(PATTERNS_NETLIST) --patterns $(PATTERNS_FILE)
patterns_parallel = $(patterns_run) parallel $(patterns_inputs) --work $(PATTERNS_BUILD)/parallel
patterns_serial = $(patterns_run) serial $(patterns_inputs) --corner $(1) --sdf $(PATTERNS_BUILD)/$(LEVEL)_$(1).sdf \
  --patterns-limit $(PATTERNS_SERIAL) --work $(PATTERNS_BUILD)/serial_$(1)

# Write a corner's SDF from the final database in a session of its own. It
# is written again on every run, since the database and parasitics can be
# given from anywhere and take 20 s.
define patterns_sdf
	@test -f $(PATTERNS_DB) || (echo "No database $(PATTERNS_DB): run the flow or give PATTERNS_DB="; exit 1)
	@test -f $(PATTERNS_SPEF_DIR)/$(LEVEL)_$(1).spef || \
	  (echo "No SPEF $(PATTERNS_SPEF_DIR)/$(LEVEL)_$(1).spef: run make views or give PATTERNS_SPEF_DIR="; exit 1)
	@mkdir -p $(PATTERNS_BUILD)
	@echo "Writing $(PATTERNS_BUILD)/$(LEVEL)_$(1).sdf from $(PATTERNS_DB) at the $(1) corner"
	@FLOW_THREADS=2 SDF_DB=$(PATTERNS_DB) SDF_CORNER=$(1) SDF_SPEF=$(PATTERNS_SPEF_DIR)/$(LEVEL)_$(1).spef \
	  SDF_OUT=$(PATTERNS_BUILD)/$(LEVEL)_$(1).sdf $(FLOW_OPENROAD) scripts/write_sdf.tcl \
	  > $(PATTERNS_BUILD)/sdf_$(1).log 2>&1 || (tail -20 $(PATTERNS_BUILD)/sdf_$(1).log; exit 1)
	@grep -E 'unannotated|^Wrote' $(PATTERNS_BUILD)/sdf_$(1).log
endef

patterns-sdf:
	$(call patterns_sdf,slow)
	$(call patterns_sdf,fast)

patterns-parallel:
	@mkdir -p $(PATTERNS_BUILD)
	set -o pipefail; $(patterns_parallel) 2>&1 | tee $(PATTERNS_BUILD)/parallel.out

patterns-serial-slow:
	$(call patterns_sdf,slow)
	set -o pipefail; $(call patterns_serial,slow) 2>&1 | tee $(PATTERNS_BUILD)/serial_slow.out

patterns-serial-fast:
	$(call patterns_sdf,fast)
	set -o pipefail; $(call patterns_serial,fast) 2>&1 | tee $(PATTERNS_BUILD)/serial_fast.out

# All three, each run whatever the others give. The two serial runs take
# hours each, so they run side by side, their lines marked by corner.
patterns-sims:
	$(call patterns_sdf,slow)
	$(call patterns_sdf,fast)
	set -o pipefail; status=0; \
	$(patterns_parallel) 2>&1 | tee $(PATTERNS_BUILD)/parallel.out || status=1; \
	($(call patterns_serial,slow) 2>&1 | tee $(PATTERNS_BUILD)/serial_slow.out | sed -u 's/^/[slow] /') & slow=$$!; \
	($(call patterns_serial,fast) 2>&1 | tee $(PATTERNS_BUILD)/serial_fast.out | sed -u 's/^/[fast] /') & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	grep -h '^PATTERNS [A-Z ]*\(PASS\|FAIL\)' $(PATTERNS_BUILD)/parallel.out $(PATTERNS_BUILD)/serial_slow.out \
	  $(PATTERNS_BUILD)/serial_fast.out; \
	exit $$status

# Each run on a bad input: the netlist with a stuck-at fault that the
# patterns detect, the pattern file with one unload bit inverted, and a
# hold fault in the fast SDF. The hold run stops after the flush, which
# already shifts every flop. Passes only if each run fails by a mismatch.
PATTERNS_FAULTS := $(PATTERNS_BUILD)/faults

define expect_pattern_failure
	$(1) > $(2) 2>&1 || true
	@tail -1 $(2)
	@grep -q -E '^$(3) FAIL: .* [1-9][0-9]* mismatches' $(2)
endef

patterns-faults:
	@mkdir -p $(PATTERNS_FAULTS)
	$(call expect_pattern_failure,$(patterns_run) parallel $(patterns_inputs) --stuck '$(PATTERNS_STUCK)' \
	  --work $(PATTERNS_FAULTS)/stuck,$(PATTERNS_FAULTS)/stuck.out,PATTERNS PARALLEL)
	$(patterns_run) flip --patterns $(PATTERNS_FILE) --out $(PATTERNS_FAULTS)/flipped.patterns.gz
	$(call expect_pattern_failure,$(patterns_run) parallel --netlist $(PATTERNS_NETLIST) \
	  --patterns $(PATTERNS_FAULTS)/flipped.patterns.gz --work $(PATTERNS_FAULTS)/flipped,\
	  $(PATTERNS_FAULTS)/flipped.out,PATTERNS PARALLEL)
	@grep -q -E '^PATTERNS PARALLEL FAIL: .* 1 mismatches' $(PATTERNS_FAULTS)/flipped.out
	$(call patterns_sdf,fast)
	$(call expect_pattern_failure,$(patterns_run) serial $(patterns_inputs) --corner fast \
	  --sdf $(PATTERNS_BUILD)/$(LEVEL)_fast.sdf --patterns-limit 0 --hold-fault --work $(PATTERNS_FAULTS)/hold,\
	  $(PATTERNS_FAULTS)/hold.out,PATTERNS SERIAL FAST)
	@echo "patterns-faults PASS: every run failed on its bad input"
