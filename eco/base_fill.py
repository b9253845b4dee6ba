# Release 1.0's Activ and GatPoly fill in the ECO's GDS
#
# klayout -zz -r eco/base_fill.py -rd in_file=filled.gds -rd release_file=release.gds -rd out_file=out.gds
#
# flow/fill_gds.py keeps its tiles clear of every instance in the top cell,
# via cells too, so rerouted wires would move Activ and GatPoly tiles. The
# ECO changes no base layer, so the release's tiles are taken as they are.
import pya

tile_name = "ActGatP_FILL_TILE"

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
release = pya.Layout()
release.read(release_file)
release_top = release.top_cell()
if top.name != release_top.name:
    raise RuntimeError(f"top cells differ: {top.name} and {release_top.name}")

# Drop the tiles that this run placed
tile = layout.cell(tile_name)
if tile is None:
    raise RuntimeError(f"no {tile_name} in {in_file}")
placed = sum(1 for inst in top.each_inst() if inst.cell_index == tile.cell_index())
layout.delete_cell(tile.cell_index())
print(f"Removed {placed} tile instances of this run")

# Copy the release's tile cell and its instances
release_tile = release.cell(tile_name)
if release_tile is None:
    raise RuntimeError(f"no {tile_name} in {release_file}")
tile = layout.create_cell(tile_name)
for index in release.layer_indexes():
    shapes = release_tile.shapes(index)
    if not shapes.is_empty():
        tile.shapes(layout.layer(release.get_info(index))).insert(shapes)
copied = 0
for inst in release_top.each_inst():
    if inst.cell_index == release_tile.cell_index():
        array = inst.cell_inst.dup()
        array.cell_index = tile.cell_index()
        top.insert(array)
        copied += 1
print(f"Copied {copied} tile instances of {release_file}")
layout.write(out_file)
