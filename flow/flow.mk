# Physical flow from synthesis through global route

FLOW_VARIANT ?= base
export FLOW_VARIANT
FLOW_BUILD := $(LEVEL_BUILD)/flow
FLOW_STAGES := $(FLOW_BUILD)/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_SYNTH := $(FLOW_BUILD)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)/1_synth.odb
FLOW_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=$(FLOW_VARIANT) LEVEL=$(LEVEL)
FLOW_OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/load.tcl

# Run one stage script on the previous stage's database, keeping its log
define flow_stage
	@mkdir -p $(FLOW_STAGES) $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1).log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1).log; exit 1)
	@tail -3 $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1).log
endef

.PHONY: synth units floorplan scan pdn gplace place groute pictures check-floorplan

synth:
	$(FLOW_ORFS) synth

# Per-unit cell counts from a synthesis that keeps every module
units:
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=units LEVEL=$(LEVEL) do-yosys-canonicalize do-yosys
	python3 flow/unit_cells.py $(FLOW_BUILD)/reports/ihp-sg13g2/$(LEVEL)/units/synth_stat.txt $(LEVEL)

$(FLOW_SYNTH): $(wildcard rtl/*.v) flow/config.mk
	$(FLOW_ORFS) synth

$(FLOW_STAGES)/2_floorplan.odb: $(FLOW_SYNTH) flow/2_floorplan.tcl flow/pad_ring.tcl flow/macros.tcl $(FLOW_COMMON) $(wildcard flow/$(LEVEL).tcl)
	$(call flow_stage,2_floorplan)

$(FLOW_STAGES)/3_scan.odb: $(FLOW_STAGES)/2_floorplan.odb flow/3_scan.tcl
	$(call flow_stage,3_scan)

$(FLOW_STAGES)/4_pdn.odb: $(FLOW_STAGES)/3_scan.odb flow/4_pdn.tcl
	$(call flow_stage,4_pdn)

$(FLOW_STAGES)/5_place.odb: $(FLOW_STAGES)/4_pdn.odb flow/5_place.tcl flow/scan_stitch.tcl
	$(call flow_stage,5_place)

$(FLOW_STAGES)/6_detail.odb: $(FLOW_STAGES)/5_place.odb flow/6_detail.tcl flow/spares.tcl
	$(call flow_stage,6_detail)

$(FLOW_STAGES)/7_route.odb: $(FLOW_STAGES)/6_detail.odb flow/7_route.tcl
	$(call flow_stage,7_route)

floorplan: $(FLOW_STAGES)/2_floorplan.odb
scan: $(FLOW_STAGES)/3_scan.odb
pdn: $(FLOW_STAGES)/4_pdn.odb
gplace: $(FLOW_STAGES)/5_place.odb
place: $(FLOW_STAGES)/6_detail.odb
groute: $(FLOW_STAGES)/7_route.odb

# Placed layout by unit and the global route's demand
pictures: $(FLOW_STAGES)/7_route.odb
	klayout -zz -r flow/layout_image.py -rd boxes=$(FLOW_STAGES)/reports/boxes.txt \
	  -rd png=$(FLOW_STAGES)/reports/placed.png
	klayout -zz -r flow/layout_image.py -rd boxes=$(FLOW_STAGES)/reports/boxes.txt \
	  -rd guides=$(FLOW_STAGES)/reports/route.guide -rd png=$(FLOW_STAGES)/reports/demand.png

# Fails unless the placed design keeps to the floorplan
check-floorplan: $(FLOW_STAGES)/6_detail.odb
	CHECK_DB=$(FLOW_STAGES)/6_detail.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Clock tree, repair, routing and finishing, each on the previous stage's database.
# The do- targets run one stage without checking the stages before it.
.PHONY: cts repair route-global route-detail eco finish
.PHONY: do-cts do-repair do-route-global do-route-detail do-eco do-finish clock-reports check-density

define clock_reports
	CLOCK_CORNER=slow CLOCK_STAGE=$(1) $(FLOW_OPENROAD) flow/clock_report.tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1)_clock_slow.log 2>&1
	CLOCK_CORNER=fast CLOCK_STAGE=$(1) $(FLOW_OPENROAD) flow/clock_report.tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1)_clock_fast.log 2>&1
	CLOCK_CORNER=typ CLOCK_STAGE=$(1) $(FLOW_OPENROAD) flow/clock_report.tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1)_clock_typ.log 2>&1
	@grep -h '^clock ' $(FLOW_LOGS)/$(FLOW_VARIANT)_$(1)_clock_{slow,fast,typ}.log
endef

$(FLOW_STAGES)/8_cts.odb: $(FLOW_STAGES)/6_detail.odb flow/8_cts.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/corners.tcl
	$(call flow_stage,8_cts)
	$(call clock_reports,8_cts)

# Hold repair in one test mode, shift or capture
define test_stage
	REPAIR_MODE=$(1) $(FLOW_OPENROAD) flow/9_test.tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_9_$(1).log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/$(FLOW_VARIANT)_9_$(1).log; exit 1)
	@tail -3 $(FLOW_LOGS)/$(FLOW_VARIANT)_9_$(1).log
endef

$(FLOW_STAGES)/9_capture.odb: $(FLOW_STAGES)/8_cts.odb flow/9_outputs.tcl flow/9_func.tcl flow/9_test.tcl \
  flow/clock_tree.tcl flow/corners.tcl
	$(call flow_stage,9_outputs)
	$(call flow_stage,9_func)
	$(call test_stage,shift)
	$(call test_stage,capture)
	$(call clock_reports,9_capture)

$(FLOW_STAGES)/10_groute.odb: $(FLOW_STAGES)/9_capture.odb flow/10_groute.tcl flow/spares.tcl
	$(call flow_stage,10_groute)

$(FLOW_STAGES)/11_droute.odb: $(FLOW_STAGES)/10_groute.odb flow/11_droute.tcl
	$(call flow_stage,11_droute)
	$(call clock_reports,11_droute)

$(FLOW_STAGES)/11_eco.odb: $(FLOW_STAGES)/11_droute.odb flow/11_eco.tcl flow/11_reorder.tcl flow/extract.tcl flow/routed_report.tcl flow/split_nets.py flow/spares.tcl \
  flow/wire_paths.tcl flow/split_wires.py \
  flow/clock_tree.tcl flow/corners.tcl
	$(call flow_stage,11_eco)
	$(call clock_reports,11_eco)

$(FLOW_STAGES)/final.gds: $(FLOW_STAGES)/11_eco.odb flow/12_finish.tcl flow/stream_gds.py flow/fill_gds.py flow/routed_image.py
	$(call flow_stage,12_finish)

cts: $(FLOW_STAGES)/8_cts.odb
repair: $(FLOW_STAGES)/9_capture.odb
route-global: $(FLOW_STAGES)/10_groute.odb
route-detail: $(FLOW_STAGES)/11_droute.odb
eco: $(FLOW_STAGES)/11_eco.odb
finish: $(FLOW_STAGES)/final.gds

do-cts:
	$(call flow_stage,8_cts)
	$(call clock_reports,8_cts)

do-repair:
	$(call flow_stage,9_outputs)
	$(call flow_stage,9_func)
	$(call test_stage,shift)
	$(call test_stage,capture)
	$(call clock_reports,9_capture)

do-route-global:
	$(call flow_stage,10_groute)

do-route-detail:
	$(call flow_stage,11_droute)
	$(call clock_reports,11_droute)

do-eco:
	$(call flow_stage,11_eco)
	$(call clock_reports,11_eco)

do-finish:
	$(call flow_stage,12_finish)

# Hand-off views of the final layout: netlists, LEF, pinout and spare
# cells, the SDC of each mode, and SPEF and Liberty at each corner
.PHONY: views
views: $(FLOW_STAGES)/final.gds flow/13_views.tcl flow/extract.tcl
	$(call flow_stage,13_views)
	for mode in func shift capture; do \
	  VIEW_MODE=$$mode $(FLOW_OPENROAD) flow/13_views.tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_13_views_$$mode.log 2>&1 || exit 1; \
	done
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(FLOW_OPENROAD) flow/13_views.tcl > $(FLOW_LOGS)/$(FLOW_VARIANT)_13_views_$$corner.log 2>&1 || exit 1; \
	done
	@ls $(FLOW_STAGES)/views

clock-reports:
	$(call clock_reports,$(CLOCK_STAGE))

# The kit's density rules on the final GDS, without checking the stages before it
check-density:
	klayout -b -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
	  -rd input=$(abspath $(FLOW_STAGES))/final.gds -rd topcell=$(LEVEL) -rd threads=2 \
	  -rd report=$(abspath $(FLOW_STAGES))/reports/density.lyrdb -rd log=$(abspath $(FLOW_STAGES))/reports/density.log
	@grep 'Density %' $(FLOW_STAGES)/reports/density.log

# das_demod's synthesized netlist, without source locations, must stay that
# of release 1.2 (run r12b), so that the level keeps release 1.2's logic.
# synth-check-fault shows the check failing on a netlist with one cell changed.
RELEASE_SYNTH_SHA256 := 677b43a4beac811f6c093cd91720153309aa27b507efb8fa51543f4761adf0cc
SYNTH_NETLIST ?= $(FLOW_BUILD)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)/1_2_yosys.v
synth_digest = grep -v '^ *(\* src = ' $(1) | sha256sum | cut -d' ' -f1

.PHONY: synth-check synth-check-fault

synth-check:
	@test -f $(SYNTH_NETLIST) || (echo "SYNTH CHECK FAIL: no netlist $(SYNTH_NETLIST)"; exit 1)
	@digest=$$($(call synth_digest,$(SYNTH_NETLIST))); \
	if [ "$$digest" = "$(RELEASE_SYNTH_SHA256)" ]; then \
	  echo "SYNTH CHECK PASS: $(SYNTH_NETLIST) is release 1.2's netlist ($$digest)"; \
	else \
	  echo "SYNTH CHECK FAIL: $(SYNTH_NETLIST) gives $$digest, release 1.2's is $(RELEASE_SYNTH_SHA256)"; exit 1; \
	fi

synth-check-fault:
	@test -f $(SYNTH_NETLIST) || (echo "No netlist $(SYNTH_NETLIST)"; exit 1)
	@mkdir -p $(FLOW_BUILD)/synth_fault
	sed '0,/sg13g2_nand2_1 /s//sg13g2_and2_1 /' $(SYNTH_NETLIST) > $(FLOW_BUILD)/synth_fault/1_2_yosys.v
	$(MAKE) --no-print-directory synth-check SYNTH_NETLIST=$(FLOW_BUILD)/synth_fault/1_2_yosys.v > $(FLOW_BUILD)/synth_fault/check.out 2>&1 || true
	@cat $(FLOW_BUILD)/synth_fault/check.out | grep 'SYNTH CHECK'
	@grep -q '^SYNTH CHECK FAIL' $(FLOW_BUILD)/synth_fault/check.out
	@echo "synth-check-fault PASS: the check failed on a netlist with one cell changed"
