# Release 1.1: STATUS.faded by a metal-only ECO on release 1.0's layout

ECO_SOURCES := build/eco/src
ECO_CONFIG := signoff/das_demod_1_1.toml

.PHONY: eco-sources eco-function eco-synth

# Apply the RTL and bench patches to copies of release 1.0's sources
$(ECO_SOURCES)/.patched: $(wildcard rtl/*.v) tb/das_demod_tb.sv $(wildcard eco/*.patch)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in eco/*.patch; do \
	  echo "Applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/.patched

# Function of release 1.1: lock, design, bench, coverage and mutants
eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# Release 1.1's RTL through release 1.0's synthesis
ECO_SYNTH := $(FLOW_BUILD)/results/ihp-sg13g2/das_demod/eco/1_2_yosys.v
$(ECO_SYNTH): $(ECO_SOURCES)/.patched flow/config.mk
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=eco \
	  VERILOG_FILES="$(patsubst rtl/%,$(abspath $(ECO_SOURCES))/rtl/%,$(sort $(wildcard rtl/*.v)))" synth

eco-synth: $(ECO_SYNTH)

# Registers whose next state differs between release 1.0's and 1.1's netlists
ECO_STAGES := $(FLOW_BUILD)/eco
BASE_SYNTH := $(FLOW_BUILD)/results/ihp-sg13g2/das_demod/base/1_2_yosys.v
ECO_OPENROAD = FLOW_VARIANT=eco $(FLOW_OPENROAD)

$(ECO_STAGES)/reports/changed_registers.txt: $(BASE_SYNTH) $(ECO_SYNTH) eco/compare_registers.py
	@mkdir -p $(ECO_STAGES)/reports $(FLOW_LOGS)
	$(PYTHON) eco/compare_registers.py $(BASE_SYNTH) $(ECO_SYNTH) $@ > $(FLOW_LOGS)/eco_compare.log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/eco_compare.log; exit 1)
	@cat $@

# Patch release 1.0's final database and route the patch
$(ECO_STAGES)/patched.odb: $(FLOW_STAGES)/final.gds $(ECO_STAGES)/reports/changed_registers.txt eco/patch.tcl
	$(ECO_OPENROAD) eco/patch.tcl > $(FLOW_LOGS)/eco_patch.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_patch.log; exit 1)
	@tail -3 $(FLOW_LOGS)/eco_patch.log

$(ECO_STAGES)/final.gds: $(ECO_STAGES)/patched.odb eco/finish.tcl eco/base_fill.py flow/stream_gds.py flow/fill_gds.py
	$(ECO_OPENROAD) eco/finish.tcl > $(FLOW_LOGS)/eco_finish.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_finish.log; exit 1)
	@tail -3 $(FLOW_LOGS)/eco_finish.log

.PHONY: eco-compare eco-patch eco-finish eco-views
eco-compare: $(ECO_STAGES)/reports/changed_registers.txt
eco-patch: $(ECO_STAGES)/patched.odb
eco-finish: $(ECO_STAGES)/final.gds

# Hand-off views of release 1.1, and its spare list with the used cells marked
eco-views: $(ECO_STAGES)/final.gds eco/spare_list.py
	$(ECO_OPENROAD) flow/13_views.tcl > $(FLOW_LOGS)/eco_13_views.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_13_views.log; exit 1)
	for mode in func shift capture; do \
	  VIEW_MODE=$$mode $(ECO_OPENROAD) flow/13_views.tcl > $(FLOW_LOGS)/eco_13_views_$$mode.log 2>&1 || exit 1; \
	done
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(ECO_OPENROAD) flow/13_views.tcl > $(FLOW_LOGS)/eco_13_views_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) eco/spare_list.py $(ECO_STAGES)/views/spares.csv $(ECO_STAGES)/reports/patch_cells.txt $(ECO_STAGES)/views/spares_1_1.csv
	@ls $(ECO_STAGES)/views

# The start against release 1.0: the rebuilt database gives the committed
# spare list and pinout of release 1.0, and the DEF of the release (its
# SHA-256 in eco/release_1_0.sha256, taken from run close3's final.def)
START_DIR ?= $(FLOW_BUILD)/base

.PHONY: check-start check-start-fault
check-start:
	@test -f $(START_DIR)/views/spares.csv || (echo "START CHECK FAIL: no views of the rebuilt start"; exit 1)
	cmp doc/spares.csv $(START_DIR)/views/spares.csv || (echo "START CHECK FAIL: spare list"; exit 1)
	cmp doc/pinout.csv $(START_DIR)/views/pinout.csv || (echo "START CHECK FAIL: pinout"; exit 1)
	cd $(START_DIR) && sha256sum -c $(CURDIR)/eco/release_1_0.sha256 || (echo "START CHECK FAIL: DEF"; exit 1)
	@echo "START CHECK PASS: the rebuilt start gives release 1.0's spare list, pinout and DEF"

# The start check on a bad start: one spare cell turned over in the spare
# list, and one more line in the DEF, each alone
START_FAULTS := build/eco/faults/start
check-start-fault:
	@test -f $(FLOW_BUILD)/base/final.def || (echo "No DEF $(FLOW_BUILD)/base/final.def"; exit 1)
	@mkdir -p $(START_FAULTS)/spares/views $(START_FAULTS)/def/views
	sed '3s/,R0,/,MX,/' $(FLOW_BUILD)/base/views/spares.csv > $(START_FAULTS)/spares/views/spares.csv
	cp $(FLOW_BUILD)/base/views/pinout.csv $(FLOW_BUILD)/base/final.def $(START_FAULTS)/spares/
	mv $(START_FAULTS)/spares/pinout.csv $(START_FAULTS)/spares/views/
	cp $(FLOW_BUILD)/base/views/spares.csv $(FLOW_BUILD)/base/views/pinout.csv $(START_FAULTS)/def/views/
	(cat $(FLOW_BUILD)/base/final.def; echo "# changed") > $(START_FAULTS)/def/final.def
	! $(MAKE) --no-print-directory check-start START_DIR=$(START_FAULTS)/spares > $(START_FAULTS)/spares.out 2>&1
	grep -q "START CHECK FAIL: spare list" $(START_FAULTS)/spares.out
	! $(MAKE) --no-print-directory check-start START_DIR=$(START_FAULTS)/def > $(START_FAULTS)/def.out 2>&1
	grep -q "START CHECK FAIL: DEF" $(START_FAULTS)/def.out
	@echo "check-start-fault PASS: the start check failed on a changed spare list and on a changed DEF"

# The comparison on a bad input: release 1.1's netlist with the D input of
# overrun_flag tied to 0 must show that register too
.PHONY: eco-compare-fault
eco-compare-fault: $(BASE_SYNTH) $(ECO_SYNTH)
	@mkdir -p build/eco/faults
	awk -v zero="1'b0" '/overrun_flag\$$_DFF/ { hit = 1 } hit && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" zero ")"); hit = 0 } { print }' \
	  $(ECO_SYNTH) > build/eco/faults/overrun_tied.v
	$(PYTHON) eco/compare_registers.py $(BASE_SYNTH) build/eco/faults/overrun_tied.v build/eco/faults/changed.txt \
	  > build/eco/faults/compare.log 2>&1
	@grep -v '^#' build/eco/faults/changed.txt
	@grep -q '^changed u_core.u_spi_regs.overrun_flag$$' build/eco/faults/changed.txt && \
	  echo "eco-compare-fault PASS: the comparison found the register whose input was tied"
