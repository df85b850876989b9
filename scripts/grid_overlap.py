import collections
import os
import sys

try:
    import odb
except ImportError:
    print("FAIL grid_overlap: no odb module; run this script with openroad -python")
    sys.exit(1)

path = os.environ.get("GRID_ODB", "build/flow/6_final.odb")
if not os.path.isfile(path):
    print(f"FAIL grid_overlap: {path} not found")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
if block is None:
    print(f"FAIL grid_overlap: {path} holds no block")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()

# every supply shape by net and layer, via layers included, and the topvia1 cuts
shapes = collections.defaultdict(list)
cuts = []
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        print(f"FAIL grid_overlap: no net {net_name}")
        sys.exit(1)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    rect = (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                    layer = part.getTechLayer().getName()
                    shapes[(net_name, layer)].append(rect)
                    if layer == "TopVia1":
                        cuts.append(rect)
            else:
                shapes[(net_name, box.getTechLayer().getName())].append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes[(net_name, box.getTechLayer().getName())].append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def buckets(rects, size):
    found = collections.defaultdict(list)
    for rect in rects:
        for i in range(rect[0] // size, rect[2] // size + 1):
            for j in range(rect[1] // size, rect[3] // size + 1):
                found[(i, j)].append(rect)
    return found


# vdd and vss shapes that overlap on one layer
overlaps = set()
size = int(20 * dbu)
for layer in sorted({layer for _, layer in shapes}):
    ground = buckets(shapes.get(("VSS", layer), []), size)
    for rect in shapes.get(("VDD", layer), []):
        for i in range(rect[0] // size, rect[2] // size + 1):
            for j in range(rect[1] // size, rect[3] // size + 1):
                for other in ground.get((i, j), ()):
                    if rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]:
                        overlaps.add((layer, rect, other))

# topvia1 cuts closer than the 0.42 um spacing, or overlapping
spacing = int(round(0.42 * dbu))
close = set()
size = int(5 * dbu)
grid = buckets(cuts, size)
for cut in cuts:
    neighbours = set()
    for i in range((cut[0] - spacing) // size, (cut[2] + spacing) // size + 1):
        for j in range((cut[1] - spacing) // size, (cut[3] + spacing) // size + 1):
            neighbours.update(grid.get((i, j), ()))
    for other in neighbours:
        if other == cut:
            continue
        gap = max(other[0] - cut[2], cut[0] - other[2], other[1] - cut[3], cut[1] - other[3])
        if gap < spacing:
            close.add(tuple(sorted((cut, other))))

print(f"grid of {path}, written by scripts/grid_overlap.py")
print(f"VDD and VSS shapes overlapping: {len(overlaps)}")
for layer, rect, other in sorted(overlaps)[:5]:
    print(f"  {layer} VDD ({rect[0] / dbu:.2f}, {rect[1] / dbu:.2f}) to ({rect[2] / dbu:.2f}, {rect[3] / dbu:.2f})")
print(f"TopVia1 cuts: {len(cuts)}, pairs closer than 0.42 um: {len(close)}")
for first, _ in sorted(close)[:5]:
    print(f"  ({first[0] / dbu:.2f}, {first[1] / dbu:.2f})")
if overlaps or close:
    print("FAIL grid_overlap: supply shapes overlap or TopVia1 cuts stand too close")
    sys.exit(1)
print("PASS grid_overlap")
