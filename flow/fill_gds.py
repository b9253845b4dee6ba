# Activ, GatPoly and metal fill
#
# klayout -zz -r flow/fill_gds.py -rd in_file=sealed.gds -rd out_file=filled.gds
import os
import time

import pya

start = time.time()
threads = int(os.environ.get("FLOW_THREADS", "4"))
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# Find the area inside the innermost ring of the seal ring
seal = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 0:
                seal += pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
if seal.is_empty():
    raise RuntimeError("no seal ring in " + in_file)
die = top.bbox()
center = pya.Region(pya.Box(die.center() - pya.Vector(1, 1), die.center() + pya.Vector(1, 1)))
inside = (pya.Region(die) - seal).interacting(center)
print(f"Inside the seal ring: {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Collect the outlines of all cells, and of the macros and pad ring
cells = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    cells.insert(instance.bbox())
    if name.startswith(("RM_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        blocks.insert(instance.bbox())
cells.merge()
blocks.merge()

# Place Activ and GatPoly tiles where no cell stands. The kit's filler for
# these layers is far too slow on this die. The tiles keep the 4.9 um of
# Seal.b from the seal ring and 1.5 um from every cell outline. One 10 x 5 um
# tile holds a 5 x 3.8 um Activ box and a 2.3 x 3.8 um GatPoly box 1.2 um
# beside it, so the two fills never cross.
region = inside.sized(-um(4.9)) - cells.sized(um(1.5))
tile = layout.create_cell("ActGatP_FILL_TILE")
tile.shapes(layout.layer(pya.LayerInfo(1, 22))).insert(pya.Box(um(0.5), um(0.6), um(5.5), um(4.4)))
tile.shapes(layout.layer(pya.LayerInfo(5, 22))).insert(pya.Box(um(6.7), um(0.6), um(9.0), um(4.4)))
top.fill_region(region, tile.cell_index(), pya.Box(0, 0, um(10.0), um(5.0)), pya.Point(0, 0))
print(f"Activ and GatPoly fill region: {region.area() * dbu * dbu / 1e6:.3f} mm2 ({time.time() - start:.0f} s)")

# Fill Metal1 to Metal5 in the core, 2 um clear of the seal ring, macros and
# pad ring. The kit's metal filler, which runs after this script, puts 1 um
# squares 1.5 um apart on a fixed grid, and in the routing channels of the
# logic band that left 800 um windows under the 25% of MxFil.h.
core = inside.sized(-um(2.0)) - blocks.sized(um(2.0))

# Fill shapes, widest first, as length, width and margin. The large squares
# keep 1.5 um apart, so open areas stay near 50% like the kit's fill, and
# the bars keep the 0.42 um of MxFil.b. Every shape is 1 um wide or more
# (MxFil.a1) and 5 um long or less (MxFil.a2).
patterns = [(3.5, 3.5, 0.75), (5.0, 2.0, 0.21), (5.0, 1.0, 0.21), (2.0, 1.0, 0.21), (1.0, 1.0, 0.21)]
half_space = um(0.21)


def fill_metal(number, layer, horizontal):
    # Find the room 0.42 um from the wiring (MxFil.c) and 1 um from TRANS
    # (MxFil.d), grown by half the fill space so that footprints with half
    # the space around each shape can tile it. The grown room is merged,
    # because two pieces that nearly touch at a corner would otherwise
    # each take a shape and put them closer than 0.42 um.
    blocked = layer_shapes(layer, 23) + layer_shapes(layer, 24) + layer_shapes(160, 0)
    trans = layer_shapes(26, 0)
    room = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.tile_size(200.0, 200.0)
    tiles.tile_border(2.0, 2.0)
    tiles.input("core", core)
    tiles.input("drawn", layout, top.cell_index(), layout.layer(pya.LayerInfo(layer, 0)))
    tiles.input("pin", layout, top.cell_index(), layout.layer(pya.LayerInfo(layer, 2)))
    tiles.input("blocked", blocked)
    tiles.input("trans", trans)
    tiles.var("space", um(0.42))
    tiles.var("trans_space", um(1.0))
    tiles.var("half_space", half_space)
    tiles.output("room", room)
    tiles.queue("_output(room, (core - (drawn + pin).sized(space) - blocked - trans.sized(trans_space)).sized(half_space).merged & _tile)")
    tiles.execute(f"Metal{number} fill room")
    room.merged_semantics = False

    # Fill the room with each shape in turn, along the routing direction.
    # The pieces too small for a shape go on to the next one with the rest.
    fill_layer = layout.layer(pya.LayerInfo(layer, 22))
    for length, width, margin in patterns:
        x, y = (length, width) if horizontal else (width, length)
        cell = layout.create_cell(f"Metal{number}_FILL_{int(x * 1000)}x{int(y * 1000)}")
        cell.shapes(fill_layer).insert(pya.Box(0, 0, um(x), um(y)))
        footprint = pya.Box(-um(margin), -um(margin), um(x + margin), um(y + margin))
        rest = pya.Region()
        unfilled = pya.Region()
        top.fill_region(room, cell.cell_index(), footprint, None, rest, pya.Vector(0, 0), unfilled)
        room = rest + unfilled
        room.merged_semantics = False
    area = pya.Region(top.begin_shapes_rec(fill_layer)).area() * dbu * dbu / 1e6
    print(f"Metal{number} fill: {area:.3f} mm2 ({time.time() - start:.0f} s)")


fill_metal(1, 8, True)
fill_metal(2, 10, False)
fill_metal(3, 30, True)
fill_metal(4, 50, False)
fill_metal(5, 67, True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
print(f"Wrote {out_file} ({time.time() - start:.0f} s)")
