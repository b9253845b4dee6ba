# TopMetal2 wide-line spacing check

import sys

import klayout.db as kdb

LAYER = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SHOWN = 10


def fail(reason):
    print(f"TM2 SPACING FAIL: {reason}")
    sys.exit(1)


gds_file = globals().get("gds")
if not gds_file:
    fail("no GDS given (-rd gds=FILE)")
print(f"Checking {gds_file}")

# Read TopMetal2 drawing only
options = kdb.LoadLayoutOptions()
layer_map = kdb.LayerMap()
layer_map.map(kdb.LayerInfo(*LAYER), 0)
options.layer_map = layer_map
options.create_other_layers = False
layout = kdb.Layout()
try:
    layout.read(gds_file, options)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {gds_file}")
top = tops[0]
layer = layout.find_layer(kdb.LayerInfo(*LAYER))
if layer is None:
    fail(f"no layer {LAYER[0]}/{LAYER[1]} in {gds_file}")
dbu = layout.dbu

metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
print(f"TopMetal2 in {top.name}: {metal.count()} merged shapes, {metal.area() * dbu * dbu:.0f} um2")

# Keep the parts wider than 5 um: shrink by half that width, grow back
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
print(f"Lines wider than {WIDE:g} um: {wide.count()} shapes")

# Space from every line to a wide one, facing edges projected onto each other
# over more than 50 um. Shielding stays off, because the wide parts are also
# in the first input and their own edges would hide every pair. Any edge in
# between is a line of at least 2 um with 2 um on either side, so a pair that
# it shields is 6 um apart and never reported.
pairs = metal.separation_check(
    wide, round(SPACE / dbu), False, kdb.Region.Projection, None, round(RUN / dbu) + 1, None, False
)
markers = pairs.polygons()
markers.merge()
print(f"Edge pairs under {SPACE:g} um with a parallel run over {RUN:g} um: {pairs.count()}, "
      f"{markers.count()} places")
for polygon in list(markers.each())[:SHOWN]:
    box = polygon.bbox()
    print(f"  {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um at "
          f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")

if markers.count() > 0:
    fail(f"{markers.count()} places where TopMetal2 lines beside a wide line are closer than {SPACE:g} um")
print("TM2 SPACING PASS")
