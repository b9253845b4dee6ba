"""Power by unit and by cell type from a sign-off run's instance power table.

Run with OpenROAD's Python: openroad -python -exit scripts/power_units.py
DB INSTANCES_TSV [OUT_CSV]. Registers, macros, pads and clock tree cells
belong to a unit by name. A logic cell belongs to the unit of the first
register or macro that its output reaches.
"""

import csv
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

UNITS = units.LOGIC_UNITS + [
    ("u_core.g_iq[", "history SRAMs"),
    ("u_core.g_phase[", "phase SRAMs"),
]


def unit_by_name(name, master):
    """Unit of a cell that its name or master decides, or None."""
    if "IOPad" in master or master.startswith("sg13g2_Corner") or master.startswith("sg13g2_Filler"):
        return "pads"
    if master.startswith("RM_IHPSG13"):
        return "history SRAMs" if ".g_iq[" in name else "phase SRAMs"
    if name.startswith(units.CLOCK_TREE):
        return "clock tree"
    if master == "sg13g2_slgcp_1" or "clock_mux" in name:
        return "clock tree"
    if re.match(r"sg13g2_s?df", master):
        for prefix, unit in UNITS:
            if name.startswith(prefix):
                return unit
        return "other registers"
    return None


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: power_units.py DB INSTANCES_TSV [OUT_CSV]")
    db_path, table_path = sys.argv[1:3]
    out_path = sys.argv[3] if len(sys.argv) > 3 else None

    print(f"Reading {db_path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()

    known = {}
    loads = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster().getName()
        unit = unit_by_name(name, master)
        if unit is not None:
            known[name] = unit
            continue
        targets = []
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                if load.isInputSignal():
                    targets.append(load.getInst().getName().replace("\\", ""))
        loads[name] = targets

    # Walk forward from each logic cell to its first register or macro
    def resolve(start):
        stack = [start]
        seen = set()
        while stack:
            name = stack.pop()
            if name in known:
                return known[name]
            if name in seen:
                continue
            seen.add(name)
            stack.extend(reversed(loads.get(name, [])))
        return "unreached"

    for name in loads:
        known[name] = resolve(name)

    by_unit = defaultdict(float)
    by_cell = defaultdict(lambda: [0, 0.0])
    missing = 0
    total = 0.0
    with open(table_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power = float(row["total_w"]) * 1e3
            total += power
            name = row["instance"].replace("\\", "")
            unit = known.get(name)
            if unit is None:
                missing += 1
                unit = "not in the database"
            by_unit[unit] += power
            entry = by_cell[re.sub(r"^sg13g2_", "", row["cell"])]
            entry[0] += 1
            entry[1] += power

    print(f"Total {total:.1f} mW, {missing} instances not found in the database")
    rows = sorted(by_unit.items(), key=lambda item: -item[1])
    for unit, power in rows:
        print(f"unit {unit:22s} {power:8.2f} mW")
    for cell, (count, power) in sorted(by_cell.items(), key=lambda item: -item[1][1])[:15]:
        print(f"cell {cell:32s} {count:7d} {power:8.2f} mW")
    if out_path:
        with open(out_path, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["unit", "power_mw"])
            for unit, power in rows:
                writer.writerow([unit, f"{power:.2f}"])
    if missing:
        raise SystemExit(f"{missing} instances of the table are not in the database")


if __name__ == "__main__":
    main()
