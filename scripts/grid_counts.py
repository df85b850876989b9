import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    print("FAIL grid_counts: no odb module; run this script with openroad -python")
    sys.exit(1)

path = os.environ.get("GRID_ODB", "build/flow/6_final.odb")
if not os.path.isfile(path):
    print(f"FAIL grid_counts: {path} not found")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
if block is None:
    print(f"FAIL grid_counts: {path} holds no block")
    sys.exit(1)


# vias of the grid by kind: rail stacks by cuts a level, topvia1 arrays by what they join
def kind(name):
    match = re.match(r"via1_2_\d+_\d+_1_(\d+)_", name)
    if match:
        return f"rail stack, Via1 to Via4 arrays of 1 x {match.group(1)}"
    if re.match(r"via[234]_[345]_\d+_440_1_\d+_", name):
        return None
    if name.startswith("via5_6_5000_440_1_5"):
        return "rail stack, TopVia1 array of 1 x 5"
    if name.startswith("via5_6_5000_1000"):
        return "Metal5 logic strap to TopMetal1 strap, TopVia1 array of 1 x 5"
    match = re.match(r"via5_6_5000_(\d+)_(\d+)_(\d+)_", name)
    if match and int(match.group(1)) > 1000:
        return f"Metal5 SRAM strap to TopMetal1 strap, TopVia1 array of {match.group(2)} x {match.group(3)}"
    match = re.match(r"via4_5_2810_\d+_(\d+)_(\d+)_", name)
    if match:
        return f"SRAM Metal4 pin to Metal5 strap, Via4 array of {match.group(1)} x {match.group(2)}"
    if name.startswith("via4_5_2810"):
        return "SRAM Metal4 pin to Metal5 strap, Via4 array"
    match = re.match(r"topvia1_(\d+)_(\d+)$", name)
    if match:
        return f"edge collector, TopVia1 array of {match.group(1)} x {match.group(2)}"
    return f"other: {name}"


counts = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        print(f"FAIL grid_counts: no net {net_name}")
        sys.exit(1)
    tally = collections.Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia()
            name = via.getName() if via else box.getTechVia().getName()
            label = kind(name)
            if label:
                tally[label] += 1
    counts[net_name] = tally

print(f"grid vias of {path}, written by scripts/grid_counts.py")
print(f"{'array':<72}{'VDD':>7}{'VSS':>7}")
for label in sorted(set(counts["VDD"]) | set(counts["VSS"])):
    print(f"{label:<72}{counts['VDD'][label]:>7}{counts['VSS'][label]:>7}")
