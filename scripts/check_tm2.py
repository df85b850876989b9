import os
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"FAIL tm2: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("no klayout module in this python; run it with $PYTHON_EXE")

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
layer_map = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
gds = os.environ.get("TM2_GDS", os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "6_final.gds"))
for path in (layer_map, gds):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# gds layer numbers from the kit's layer properties
numbers = {}
for properties in ElementTree.parse(layer_map).getroot().iter("properties"):
    name = properties.findtext("name") or ""
    source = properties.findtext("source") or ""
    if "." in name and "/" in source:
        numbers.setdefault(name.split(".")[0], int(source.split("/")[0].split("@")[0]))
for name in ("TopMetal1", "TopMetal2"):
    if name not in numbers:
        fail(f"{name} is not in {layer_map}")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} could not be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]


def flat_count(number):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            found.append((info.datatype, layout.cell(shapes.cell_index()).name, box.to_dtype(layout.dbu)))
            shapes.next()
    return found


# the grid on TopMetal1 shows that the layout was read at all
grid = flat_count(numbers["TopMetal1"])
if not grid:
    fail(f"no TopMetal1 shape in {gds}, so the file is not a routed block")

found = flat_count(numbers["TopMetal2"])
print(f"tm2: {gds}, top cell {top.name}, {len(grid)} TopMetal1 shapes, "
      f"{len(found)} on TopMetal2 (gds layer {numbers['TopMetal2']}, any datatype)")
for datatype, cell, box in found[:10]:
    print(f"FAIL tm2: shape on {numbers['TopMetal2']}/{datatype} in cell {cell} at {box}")
if found:
    fail(f"{len(found)} shapes on TopMetal2")
print("PASS tm2: no shape on TopMetal2")
