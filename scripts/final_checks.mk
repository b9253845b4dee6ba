# Own checks on the final layout: clock insertion delay, decap and spare cells, TopMetal2 spacing

PYTHON ?= python3
FINAL_CHECKS := $(LEVEL_BUILD)/final_checks/$(FLOW_VARIANT)
FINAL_FAULTS := $(FINAL_CHECKS)/faults
FINAL_DB := $(FLOW_STAGES)/final.odb
FINAL_GDS := $(FLOW_STAGES)/final.gds

# Folder of sign-off parasitics (slow_*.spef, typ_*.spef, fast_*.spef), or empty to extract
CLOCK_SPEF_DIR ?=

.PHONY: check-clock check-layout check-tm2 final-checks final-check-faults

# The checks never start flow stages
define final_db_input
	@test -f $(FINAL_DB) || (echo "No database $(FINAL_DB): run the flow first"; exit 1)
	@mkdir -p $(FINAL_CHECKS)
endef

define final_gds_input
	@test -f $(FINAL_GDS) || (echo "No GDS $(FINAL_GDS): run the flow first"; exit 1)
	@mkdir -p $(FINAL_CHECKS)
endef

final_clock = CHECK_DB=$(FINAL_DB) CHECK_WORK=$(FINAL_CHECKS)/clock CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
  $(FLOW_OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(FINAL_CHECKS)/clock.log
final_layout = CHECK_DB=$(FINAL_DB) $(FLOW_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(FINAL_CHECKS)/layout.log
final_tm2 = klayout -zz -r scripts/check_tm2.py -rd gds=$(FINAL_GDS) 2>&1 | tee $(FINAL_CHECKS)/tm2.log

check-clock:
	$(final_db_input)
	set -o pipefail; $(final_clock)

check-layout:
	$(final_db_input)
	set -o pipefail; $(final_layout)

check-tm2:
	$(final_gds_input)
	set -o pipefail; $(final_tm2)

# All three, each run whatever the others give
final-checks:
	$(final_db_input)
	$(final_gds_input)
	set -o pipefail; status=0; \
	$(final_clock) || status=1; \
	$(final_layout) || status=1; \
	$(final_tm2) || status=1; \
	grep -h -E '^[A-Z0-9 ]+ (PASS|FAIL)' $(FINAL_CHECKS)/clock.log $(FINAL_CHECKS)/layout.log $(FINAL_CHECKS)/tm2.log; \
	exit $$status

# Bad databases: delay cells ahead of the core clock mux, the spare group
# nearest the core centre removed, or every fourth decap cell removed
define final_bad_odb
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()

if kind == "clock-chain":
    mux = block.findInst("u_core.u_core_clock_mux.u_cell")
    pin = mux.findITerm("A0")
    net = pin.getNet()
    pin.disconnect()
    x, y = mux.getLocation()
    for index in range(4):
        cell = odb.dbInst_create(block, db.findMaster("sg13g2_dlygate4sd3_1"), f"bad_clock_delay_{index}")
        cell.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"bad_clock_net_{index}")
        cell.findITerm("X").connect(net)
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
    pin.connect(net)
    print("Four sg13g2_dlygate4sd3_1 between the adc_clk trunk and the core clock mux")

elif kind == "drop-spare":
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) / 2
    centre_y = (core.yMin() + core.yMax()) / 2
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            groups.setdefault(name.split("_")[1], []).append(inst)

    def distance(index):
        x, y = groups[index][0].getLocation()
        return ((x - centre_x) ** 2 + (y - centre_y) ** 2) ** 0.5

    index = min(groups, key=distance)
    print(f"Removed spare group {index}, {distance(index) / block.getDbUnitsPerMicron():.0f} um from the core centre")
    for inst in groups[index]:
        odb.dbInst_destroy(inst)
    for tie in ("lo", "hi"):
        odb.dbNet_destroy(block.findNet(f"spare_{index}_{tie}"))

elif kind == "cut-decap":
    decaps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")]
    removed = decaps[::4]
    for inst in removed:
        odb.dbInst_destroy(inst)
    print(f"Removed {len(removed)} of {len(decaps)} decap cells")

elif kind == "high-wire":
    net = odb.dbNet_create(block, "bad_high_wire")
    net.setSigType("SIGNAL")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("TopMetal1"), "ROUTED")
    core = block.getCoreArea()
    encoder.addPoint(core.xMin() + 100000, core.yMin() + 100000)
    encoder.addPoint(core.xMin() + 200000, core.yMin() + 100000)
    encoder.end()
    print("A signal net with a 100 um TopMetal1 wire")

odb.write_db(db, target)
endef

# Bad GDS: two 6 um TopMetal2 lines, 100 um long and 3 um apart, in a clear
# place between the core straps
define final_bad_gds
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.layer(134, 0)
metal = kdb.Region(top.begin_shapes_rec(layer))
centre = top.dbbox().center()
for step in range(200):
    lines = [kdb.DBox(centre.x - 50, centre.y + step + y, centre.x + 50, centre.y + step + y + 6) for y in (0, 9)]
    clearance = kdb.Region(kdb.DBox(lines[0].left, lines[0].bottom, lines[1].right, lines[1].top).enlarged(10, 10).to_itype(layout.dbu))
    if metal.interacting(clearance).is_empty():
        break
else:
    sys.exit("no clear place for the lines")
for line in lines:
    top.shapes(layer).insert(line)
print(f"Two 6 x 100 um TopMetal2 lines 3 um apart at ({lines[0].left:.1f}, {lines[0].bottom:.1f})")
layout.write(target)
endef

# Run a check on its bad input and pass only on its FAIL line
comma := ,
define expect_final_failure
	$(1) > $(2) 2>&1 || true
	@tail -1 $(2)
	@grep -q -E '^$(strip $(3))' $(2)
endef

final-check-faults:
	$(final_db_input)
	$(final_gds_input)
	$(shell mkdir -p $(FINAL_FAULTS))$(file >$(FINAL_FAULTS)/bad_odb.py,$(final_bad_odb))
	$(file >$(FINAL_FAULTS)/bad_gds.py,$(final_bad_gds))
	openroad -python -exit $(FINAL_FAULTS)/bad_odb.py clock-chain $(FINAL_DB) $(FINAL_FAULTS)/clock_chain.odb
	$(call expect_final_failure,CHECK_DB=$(FINAL_FAULTS)/clock_chain.odb CHECK_WORK=$(FINAL_FAULTS)/clock \
	  CLOCK_SPEF_DIR= $(FLOW_OPENROAD) scripts/check_clock.tcl,$(FINAL_FAULTS)/clock.out,\
	  CLOCK INSERTION FAIL: .*func slow adc_clk)
	openroad -python -exit $(FINAL_FAULTS)/bad_odb.py drop-spare $(FINAL_DB) $(FINAL_FAULTS)/spare_dropped.odb
	$(call expect_final_failure,CHECK_DB=$(FINAL_FAULTS)/spare_dropped.odb $(FLOW_OPENROAD) scripts/check_layout.tcl,\
	  $(FINAL_FAULTS)/spare.out,DECAP AND SPARE FAIL: .*[0-9]{3$(comma)} cells beyond)
	openroad -python -exit $(FINAL_FAULTS)/bad_odb.py cut-decap $(FINAL_DB) $(FINAL_FAULTS)/decap_cut.odb
	$(call expect_final_failure,CHECK_DB=$(FINAL_FAULTS)/decap_cut.odb $(FLOW_OPENROAD) scripts/check_layout.tcl,\
	  $(FINAL_FAULTS)/decap.out,DECAP AND SPARE FAIL: decap share)
	openroad -python -exit $(FINAL_FAULTS)/bad_odb.py high-wire $(FINAL_DB) $(FINAL_FAULTS)/high_wire.odb
	$(call expect_final_failure,CHECK_DB=$(FINAL_FAULTS)/high_wire.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl,\
	  $(FINAL_FAULTS)/high_wire.out,FLOORPLAN CHECK FAILED)
	@grep -q 'FAIL: .* routed nets, 1 with wires above Metal5' $(FINAL_FAULTS)/high_wire.out
	$(PYTHON) $(FINAL_FAULTS)/bad_gds.py $(FINAL_GDS) $(FINAL_FAULTS)/tm2_close.gds
	$(call expect_final_failure,klayout -zz -r scripts/check_tm2.py -rd gds=$(FINAL_FAULTS)/tm2_close.gds,\
	  $(FINAL_FAULTS)/tm2.out,TM2 SPACING FAIL)
	@echo "final-check-faults PASS: every check failed on its bad input"
