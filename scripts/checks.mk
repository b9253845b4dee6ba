# Netlist simulations: scan shift, memory BIST and four-state reset

PYTHON ?= python3
CHECKS_BUILD := $(LEVEL_BUILD)/checks

# Netlist from the latest database of the flow variant, or NETLIST=<file>
CHECKS_DB ?= $(firstword $(wildcard $(FLOW_STAGES)/final.odb $(FLOW_STAGES)/11_eco.odb $(FLOW_STAGES)/11_droute.odb \
  $(FLOW_STAGES)/10_groute.odb $(FLOW_STAGES)/9_capture.odb $(FLOW_STAGES)/8_cts.odb) $(FLOW_STAGES)/6_detail.odb)
NETLIST ?= $(CHECKS_BUILD)/$(FLOW_VARIANT)_$(basename $(notdir $(CHECKS_DB))).v
SCAN_CHAINS ?= $(FLOW_STAGES)/reports/scan_chains.txt

.PHONY: netlist-sims scan-sim bist-sim reset-sim check-faults checks-force

# Write the netlist again whenever its database is newer. The database is not
# a prerequisite, so that these targets never start flow stages.
$(CHECKS_BUILD)/$(FLOW_VARIANT)_%.v: checks-force
	@test -f $(FLOW_STAGES)/$*.odb || (echo "No database $(FLOW_STAGES)/$*.odb: run the flow or give NETLIST="; exit 1)
	@mkdir -p $(CHECKS_BUILD)
	@if [ ! -f $@ ] || [ $(FLOW_STAGES)/$*.odb -nt $@ ]; then \
	  echo "Writing $@ from $(FLOW_STAGES)/$*.odb"; \
	  NETLIST_DB=$(FLOW_STAGES)/$*.odb NETLIST_OUT=$@ $(FLOW_OPENROAD) scripts/export_netlist.tcl \
	    > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1); \
	fi

checks-force:

netlist-sims: scan-sim bist-sim reset-sim

scan-sim: $(NETLIST)
	$(PYTHON) scripts/scan_shift.py $(NETLIST) $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan

bist-sim: $(NETLIST)
	$(PYTHON) scripts/bist_netlist.py $(NETLIST) --faulty-bits $(BIST_FAULTY_BITS) --work $(CHECKS_BUILD)/bist

reset-sim: $(NETLIST)
	$(PYTHON) scripts/reset_xcheck.py $(NETLIST) --work $(CHECKS_BUILD)/reset

# Each check on a bad input: a cut chain, a chain file with two flops swapped,
# a reset pin tied off, BIST expected one cycle shorter, and the faulty
# model's BIST_FAIL word of the other level expected. Passes only if each
# check ends with its FAIL line.
CHECKS_FAULTS := $(CHECKS_BUILD)/faults

define expect_failure
	$(PYTHON) $(1) > $(2) 2>&1 || true
	@tail -1 $(2)
	@grep -q '^$(3) FAIL' $(2)
endef

check-faults: $(NETLIST)
	@mkdir -p $(CHECKS_FAULTS)
	$(PYTHON) scripts/netlist_fault.py cut-chain $(NETLIST) $(SCAN_CHAINS) $(CHECKS_FAULTS)/chain_cut.v
	$(call expect_failure,scripts/scan_shift.py $(CHECKS_FAULTS)/chain_cut.v $(SCAN_CHAINS) \
	  --work $(CHECKS_FAULTS)/scan_cut,$(CHECKS_FAULTS)/scan_cut.out,SCAN SHIFT)
	$(PYTHON) scripts/netlist_fault.py swap-chain $(SCAN_CHAINS) $(CHECKS_FAULTS)/chains_swapped.txt
	$(call expect_failure,scripts/scan_shift.py $(NETLIST) $(CHECKS_FAULTS)/chains_swapped.txt \
	  --work $(CHECKS_FAULTS)/scan_swap,$(CHECKS_FAULTS)/scan_swap.out,SCAN SHIFT)
	$(PYTHON) scripts/netlist_fault.py tie-reset $(NETLIST) $(CHECKS_FAULTS)/reset_tied.v
	$(call expect_failure,scripts/reset_xcheck.py $(CHECKS_FAULTS)/reset_tied.v \
	  --work $(CHECKS_FAULTS)/reset,$(CHECKS_FAULTS)/reset.out,RESET XCHECK)
	$(call expect_failure,scripts/bist_netlist.py $(NETLIST) --faulty-bits $(BIST_FAULTY_BITS) --busy-cycles 10243 \
	  --work $(CHECKS_FAULTS)/bist_busy,$(CHECKS_FAULTS)/bist_busy.out,BIST NETLIST)
	$(call expect_failure,scripts/bist_netlist.py $(NETLIST) --faulty-bits $(BIST_OTHER_BITS) \
	  --work $(CHECKS_FAULTS)/bist_bits,$(CHECKS_FAULTS)/bist_bits.out,BIST NETLIST)
	@echo "check-faults PASS: every check failed on its bad input"
