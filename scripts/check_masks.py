# Mask comparison for a metal-only ECO

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

TOP = "das_demod"
TILE = 500.0
THREADS = 2

# GDS layer numbers, every datatype, that a metal-only ECO may change (kit layer table)
ECO_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
    49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
}


def fail(reason):
    print(f"MASK CHECK FAIL: {reason}")
    sys.exit(1)


def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        print(f"No kit layer table at {path}, layers shown by number only")
        return {}
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", entry.findtext("source", "").strip())
        if match and entry.findtext("name"):
            names[(int(match[1]), int(match[2]))] = entry.findtext("name").strip()
    return names


def read_top(path):
    print(f"Reading {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(TOP)
    if top is None:
        fail(f"no cell {TOP} in {path}")
    others = [cell.name for cell in layout.top_cells() if cell.name != TOP]
    if others:
        print(f"  Top cells other than {TOP} are left out: {' '.join(others)}")
    return layout, top


def flat_texts(layout, top, key):
    index = layout.find_layer(kdb.LayerInfo(*key))
    if index is None:
        return []
    return ((text.string, text.x, text.y) for text in kdb.Texts(top.begin_shapes_rec(index)).each())


def has_texts(layout, key):
    index = layout.find_layer(kdb.LayerInfo(*key))
    if index is None:
        return False
    return any(next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) for cell in layout.each_cell())


def layer_input(layout, top, key):
    index = layout.find_layer(kdb.LayerInfo(*key))
    if index is None:
        return kdb.Region()
    return top.begin_shapes_rec(index)


def layer_label(key):
    return f"{names.get(key, '?')} {key[0]}/{key[1]}"


before_file = globals().get("before")
after_file = globals().get("after")
if not before_file or not after_file:
    fail("give both layouts (-rd before=FILE -rd after=FILE)")
start = time.time()
names = kit_layer_names()

before_layout, before_top = read_top(before_file)
after_layout, after_top = read_top(after_file)
if abs(before_layout.dbu - after_layout.dbu) > 1e-9:
    fail(f"database units differ: {before_layout.dbu} and {after_layout.dbu} um")
dbu = before_layout.dbu
print(f"Read both in {time.time() - start:.0f} s, {TOP} is "
      f"{before_top.dbbox().width():.2f} x {before_top.dbbox().height():.2f} um before and "
      f"{after_top.dbbox().width():.2f} x {after_top.dbbox().height():.2f} um after")

# Collect every layer/datatype of either file
before_keys = {(info.layer, info.datatype) for info in before_layout.layer_infos()}
after_keys = {(info.layer, info.datatype) for info in after_layout.layer_infos()}
keys = sorted(before_keys | after_keys)
print(f"Comparing {len(keys)} layers flat in {TILE:g} um tiles on {THREADS} threads")

# XOR each layer tile by tile, then compare the texts
changes = []
for key in keys:
    layer_start = time.time()
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    processor.input("before", layer_input(before_layout, before_top, key))
    processor.input("after", layer_input(after_layout, after_top, key))
    difference = kdb.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, before ^ after)")
    try:
        processor.execute(f"XOR {key[0]}/{key[1]}")
    except RuntimeError as error:
        fail(f"XOR of {layer_label(key)} stopped: {error}")
    difference.merge()
    area = difference.area() * dbu * dbu

    # Count texts added, removed, moved or renamed. Orientation and size are
    # left out because they never reach a mask.
    text_changes = 0
    if has_texts(before_layout, key) or has_texts(after_layout, key):
        texts = collections.Counter(flat_texts(before_layout, before_top, key))
        texts.subtract(flat_texts(after_layout, after_top, key))
        text_changes = sum(abs(count) for count in texts.values())

    if key not in after_keys:
        presence = "before only"
    elif key not in before_keys:
        presence = "after only"
    else:
        presence = ""
    changed = bool(presence) or not difference.is_empty() or text_changes > 0
    print(f"  {layer_label(key):<26} {'changed' if changed else 'same':<8} {time.time() - layer_start:5.1f} s")
    if changed:
        changes.append((key, area, difference.count(), text_changes, presence))

# Print the changed layers
if changes:
    print(f"\n{'layer':<20} {'GDS':>7} {'XOR area um2':>14} {'XOR shapes':>11} {'texts':>6}  note")
    for key, area, count, text_changes, presence in changes:
        print(f"{names.get(key, '?'):<20} {f'{key[0]}/{key[1]}':>7} {area:14.3f} {count:11d} {text_changes:6d}  {presence}")
    print()
print(f"Compared in {time.time() - start:.0f} s")

# Pass on changes to Metal1 to Metal5 and Via1 to Via4 only
outside = [layer_label(key) for key, *_ in changes if key[0] not in ECO_LAYERS]
if outside:
    fail(f"{len(outside)} of {len(keys)} layers changed outside Metal1 to Metal5 and Via1 to Via4: {', '.join(outside)}")
inside = ", ".join(layer_label(key) for key, *_ in changes) or "none"
print(f"MASK CHECK PASS: {len(keys)} layers compared, changed only {inside}")
