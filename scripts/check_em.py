import csv
import json
import os
import re
import sys

LOAD = 1.25
SHARE = 0.70
SUPPLY = 1.20
BUCKET = 10.0
TOLERANCE = 0.002


def fail(message):
    print(f"FAIL em: {message}")
    sys.exit(1)


try:
    import odb
except ImportError:
    fail("no odb module; run this script with openroad -python")

signoff = os.environ.get("EM_SIGNOFF", "build/signoff/cleobury_rla")
ir_dir = os.environ.get("EM_IR", os.path.join(signoff, "ir"))
database = os.environ.get("EM_ODB", os.path.join(signoff, "layout/final.odb"))
report = os.path.join(signoff, "report.json")
out_dir = os.environ.get("EM_OUT", "build/checks")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
tech_lef = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
nets = ["VDD", "VSS"]
for path in [report, database, tech_lef] + [os.path.join(ir_dir, f"{net}.{kind}.csv") for net in nets
                                           for kind in ("current", "voltage")]:
    if not os.path.isfile(path):
        fail(f"{path} not found")


# dc limits of the technology lef: routing layers per um of width, cut layers per um2 of cut
def read_limits(path):
    layers = {}
    cut_sizes = {}
    name = None
    via_layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None and via_layer is None:
            name = words[1]
            layers[name] = {"type": None, "width": None, "density": None}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name is not None:
            if words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layers[name]["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and len(words) >= 3:
                layers[name]["density"] = float(words[2])
        elif words[0].upper() in ("VIA", "VIARULE") and len(words) >= 2:
            via_layer = ""
        elif via_layer is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via_layer is not None and words[0] == "RECT" and via_layer not in cut_sizes:
            x1, y1, x2, y2 = map(float, words[1:5])
            cut_sizes[via_layer] = (round(x2 - x1, 4), round(y2 - y1, 4))
        elif via_layer is not None and words[0] == "END" and len(words) == 2:
            via_layer = None
    limits = {}
    for layer, values in layers.items():
        if values["density"] is None:
            continue
        if values["type"] == "ROUTING":
            limits[layer] = {"kind": "strap", "per_unit": values["density"]}
        elif values["type"] == "CUT":
            if values["width"] is not None:
                side = (values["width"], values["width"])
            elif layer in cut_sizes:
                side = cut_sizes[layer]
            else:
                fail(f"no cut size for {layer} in {path}")
            limits[layer] = {"kind": "via", "per_unit": values["density"] * side[0] * side[1], "side": side}
    return limits


limits = read_limits(tech_lef)
if not limits:
    fail(f"no DCCURRENTDENSITY in {tech_lef}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def bucket_keys(x1, y1, x2, y2):
    for i in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
        for j in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
            yield i, j


def add_shape(index, layer, shape):
    for key in bucket_keys(*shape["box"]):
        index.setdefault((layer, key), []).append(shape)


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def candidates(index, layer, x, y):
    return [shape for shape in index.get((layer, (int(x // BUCKET), int(y // BUCKET))), []) if inside(shape["box"], x, y)]


# the nearest shape within a few um, for nodes that the solver put beside a via array
def nearest(index, layer, x, y, reach=5.0):
    best = None
    for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
        for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
            for shape in index.get((layer, (i, j)), []):
                box = shape["box"]
                distance = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, shape)
    return [best[1]] if best else []


def um_box(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# straps and via arrays of one net, and the supply pins of the cells and macros on it
def net_shapes(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {database}")
    index = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts = [cut for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
                if not cuts:
                    fail(f"via {via.getName()} has no cut")
                layer = cuts[0].getTechLayer().getName()
                shape = {"box": um_box(box), "cuts": len(cuts), "via": via.getName(), "current": 0.0}
                add_shape(index, layer, shape)

                # the metal of a via array carries current too
                origin_x, origin_y = box.getViaXY()
                for metal in via.getBoxes():
                    if metal.getTechLayer().getType() != "ROUTING":
                        continue
                    placed = (origin_x + metal.xMin(), origin_y + metal.yMin(), origin_x + metal.xMax(), origin_y + metal.yMax())
                    add_shape(index, metal.getTechLayer().getName(),
                              {"box": tuple(value / dbu for value in placed), "pin": False})
            else:
                add_shape(index, box.getTechLayer().getName(), {"box": um_box(box), "pin": False})
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"{inst.getName()} has the orientation {orient}")
        placed = inst.getBBox()
        width, height = master.getWidth(), master.getHeight()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                xs = [geometry.xMin(), geometry.xMax()]
                ys = [geometry.yMin(), geometry.yMax()]
                if orient in ("MY", "R180"):
                    xs = [width - x for x in xs]
                if orient in ("MX", "R180"):
                    ys = [height - y for y in ys]
                box = (placed.xMin() + min(xs), placed.yMin() + min(ys), placed.xMin() + max(xs), placed.yMin() + max(ys))
                add_shape(index, geometry.getTechLayer().getName(),
                          {"box": tuple(value / dbu for value in box), "pin": True})
    return index


def width_across(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.append((inst.getName(), um_box(inst.getBBox())))


def over_macro(x, y):
    for name, box in macros:
        if inside(box, x, y):
            return name
    return None


# feed pins: the net's block pins on their highest layer, as signoff feeds them
def feed_pins(name):
    boxes = []
    for bterm in block.findNet(name).getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer(), um_box(box)))
    if not boxes:
        fail(f"net {name} has no block pin to feed it")
    top = max(layer.getRoutingLevel() for layer, _ in boxes)
    return [(layer.getName(), box) for layer, box in boxes if layer.getRoutingLevel() == top]


results = {}
feeds = {}
unmatched = []
rows_read = 0
nearby = 0
for net in nets:
    index = net_shapes(net)
    feeds[net] = [{"layer": layer, "box": box, "current": 0.0} for layer, box in feed_pins(net)]
    path = os.path.join(ir_dir, f"{net}.current.csv")
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                    "Node1 Y location", "Current"]
        if header != expected:
            fail(f"{path} has the columns {header}, not {expected}")
        vias = {}
        for number, row in enumerate(reader, 2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                fail(f"{path}:{number} not understood: {','.join(row)}")
            rows_read += 1
            current = abs(current) * LOAD * 1000.0
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            for feed in feeds[net]:
                first = layer0 == feed["layer"] and inside(feed["box"], x0, y0)
                second = layer1 == feed["layer"] and inside(feed["box"], x1, y1)
                if first != second:
                    feed["current"] += current
            if layer0 == layer1:
                if layer0 not in limits:
                    fail(f"{path}:{number} layer {layer0} has no limit in {tech_lef}")
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                found = candidates(index, layer0, *middle) or \
                    candidates(index, layer0, x0, y0) + candidates(index, layer0, x1, y1)
                if not found:
                    unmatched.append(f"{path}:{number}")
                    continue
                shape = min(found, key=lambda item: width_across(item["box"], horizontal))
                width = width_across(shape["box"], horizontal)
                kind = "pin" if shape["pin"] else "strap"
                key = (net, layer0, kind)
                density = current / width
                if key not in results or density > results[key]["density"]:
                    results[key] = {"density": density, "current": current, "width": width,
                                    "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                                    "macro": over_macro(*middle)}
            else:
                lower = tech.findLayer(layer0)
                upper = tech.findLayer(layer1)
                if lower is None or upper is None or lower.getUpperLayer() is None:
                    fail(f"{path}:{number} layers {layer0} and {layer1} are not in the database")
                cut = lower.getUpperLayer()
                if cut.getUpperLayer() is None or cut.getUpperLayer().getName() != layer1:
                    fail(f"{path}:{number} joins {layer0} to {layer1}, which are not neighbours")
                cut_name = cut.getName()
                found = candidates(index, cut_name, *middle) or \
                    candidates(index, cut_name, x0, y0) + candidates(index, cut_name, x1, y1)
                if not found:
                    found = nearest(index, cut_name, *middle)
                    nearby += bool(found)
                if not found:
                    unmatched.append(f"{path}:{number}")
                    continue
                shape = min(found, key=lambda item: item["cuts"])
                shape["current"] += current
                vias[id(shape)] = (cut_name, shape)
        for cut_name, shape in vias.values():
            if cut_name not in limits:
                fail(f"via layer {cut_name} has no limit in {tech_lef}")
            key = (net, cut_name, "via")
            per_cut = shape["current"] / shape["cuts"]
            if key not in results or per_cut > results[key]["density"]:
                box = shape["box"]
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                results[key] = {"density": per_cut, "current": shape["current"], "cuts": shape["cuts"],
                                "where": f"{shape['via']} at ({centre[0]:.2f}, {centre[1]:.2f})",
                                "macro": over_macro(*centre)}

if rows_read == 0:
    fail(f"no rows in {ir_dir}")
if unmatched:
    for place in unmatched[:10]:
        print(f"FAIL em: {place} lies on no shape of its net")
    fail(f"{len(unmatched)} of {rows_read} rows lie on no shape of their net")

print(f"em: {rows_read} segments and vias from {ir_dir}, shapes from {database}")
if nearby:
    print(f"em: {nearby} via rows have their nodes beside the array and are given to the nearest array within 5 um")
print(f"em: currents at {LOAD} times the workload power, against {SHARE * 100:.0f}% of DCCURRENTDENSITY in {tech_lef}")
print("em: routing layers read in mA per um of width, cut layers in mA per um2 of cut area, which is the stricter reading")
for layer, limit in limits.items():
    if limit["kind"] == "via":
        side = limit["side"]
        print(f"em: {layer} allows {limit['per_unit']:.4f} mA per {side[0]} x {side[1]} um cut, "
              f"{SHARE * limit['per_unit']:.4f} mA at {SHARE * 100:.0f}%")

order = [layer.getName() for layer in tech.getLayers()]
names = {"Metal1": "rail", "Metal5": "strap", "TopMetal1": "strap"}
tables = {net: [] for net in nets}
over = 0
for key in sorted(results, key=lambda item: (item[0], order.index(item[1]), item[2])):
    net, layer, kind = key
    result = results[key]
    allowed = SHARE * limits[layer]["per_unit"]
    used = result["density"] / allowed
    judged = kind != "pin"
    if kind == "via":
        text = (f"{net} {layer} worst via {result['cuts']} cuts, {result['current']:.4f} mA, "
                f"{result['density']:.5f} mA per cut, {used * 100:.1f}% of {allowed:.4f}, {result['where']}")
        item = f"{result['cuts']} cuts"
    else:
        text = (f"{net} {layer} worst {kind} {result['current']:.4f} mA over {result['width']:.3f} um, "
                f"{result['density']:.4f} mA/um, {used * 100:.1f}% of {allowed:.3f}, {result['where']}")
        item = f"{names.get(layer, 'via array metal') if kind == 'strap' else 'cell or macro pin'} {result['width']:.2f} um"
    verdict = "not judged" if not judged else ("above the limit" if used >= 1.0 else "")
    if result["macro"]:
        verdict = f"{verdict}, on SRAM {result['macro']}".lstrip(", ")
    tables[net].append((layer, item, result["where"], result["current"], used, verdict))
    if not judged:
        print(f"em: {text} (inside a cell or macro pin, not judged)")
    elif used >= 1.0:
        over += 1
        print(f"FAIL em: {text}")
    else:
        print(f"em: {text}")

# static drop from signoff at the workload power, scaled to 1.25 times that power
document = json.load(open(report))
checks = document.get("checks", {})
figures = document.get("figures", {})
items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
power_items = {item.get("name"): item for item in checks.get("power", {}).get("items", [])}
if "power_mw" not in figures or "total" not in power_items:
    fail(f"no power figure in {report}")
power = figures["power_mw"]
window = next((note for note in checks["power"].get("notes", []) if note.startswith("activity is counted")),
              "activity is counted over the whole run")
print(f"em: {power:.2f} mW, {window}")
drops = {}
worst = 0.0
for net in nets:
    item = items.get(f"drop/{net}")
    match = re.match(r"([0-9.]+) %.*?([0-9.]+) mV", item.get("text", "")) if item else None
    if not match:
        fail(f"no drop/{net} figure in {report}")
    drop, millivolts = float(match.group(1)), float(match.group(2))
    scaled = drop * LOAD
    worst = max(worst, scaled)
    drops[net] = (drop, millivolts)
    print(f"ir: {net} drop {drop:.3f}% at the workload power, {scaled:.3f}% at {LOAD} times it (limit 2%)")
if worst > 2.0:
    over += 1
    print(f"FAIL ir: drop {worst:.3f}% at {LOAD} times the workload power, over 2%")


# worst node of a net from signoff's voltages: lowest on VDD, highest on VSS
def worst_node(net):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    found = None
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has the columns {header}")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[5])
                drop = SUPPLY - volts if net == "VDD" else volts
                place = (float(row[3]), float(row[4]))
            except (ValueError, IndexError):
                fail(f"{path}:{number} not understood: {','.join(row)}")
            # fill cells tie with the cell beside them, which names the place better
            filler = row[0].startswith("FILLER")
            if found is None or drop > found["drop"] + 1e-7 or (drop > found["drop"] - 1e-7 and found["filler"] and not filler):
                found = {"drop": drop, "volts": volts, "instance": row[0], "terminal": row[1], "layer": row[2],
                         "place": place, "filler": filler}
    if found is None:
        fail(f"no rows in {path}")
    return found


# feed currents add up to the supply current of the power that signoff ran
for net in nets:
    total = sum(feed["current"] for feed in feeds[net]) / LOAD
    expected = power / SUPPLY
    if abs(total - expected) > 0.02 * expected:
        fail(f"{net} feed pins carry {total:.2f} mA, not the {expected:.2f} mA of {power:.2f} mW at {SUPPLY} V")

odb_input = next((path for path in document.get("inputs", []) if path.endswith(".odb")), database)
die = um_box(block.getDieArea())
os.makedirs(out_dir, exist_ok=True)
for net in nets:
    node = worst_node(net)
    drop, millivolts = drops[net]
    if abs(node["drop"] * 1000.0 - millivolts) > 0.05:
        fail(f"{net} worst node drops {node['drop'] * 1000.0:.2f} mV, signoff gives {millivolts:.2f} mV")
    lines = [
        f"{net} grid at the peak workload, written by scripts/check_em.py (make check-em)",
        "",
        f"run         {document.get('name')} sign-off results in {signoff}, database {odb_input}",
        f"power       {power_items['total']['text']}",
        f"window      {window}",
        f"SRAMs       {figures.get('macro_power_mw', float('nan')):.2f} mW of it, from the macros' "
        "Liberty at the typical corner, drawn at the pins of their LEF abstracts",
        f"limits      drop 2% and {SHARE * 100:.0f}% of DCCURRENTDENSITY at {LOAD} times the power; "
        "cut layers per um2 of cut area",
        "",
        f"{'drop':<12}{'at the workload power':<26}at {LOAD} times it",
        (f"{net:<12}{f'{drop:.3f}% ({millivolts:.2f} mV)':<26}"
         f"{f'{drop * LOAD:.3f}% ({millivolts * LOAD:.2f} mV)':<26}{'above 2%' if drop * LOAD > 2.0 else ''}").rstrip(),
        f"worst node  {node['instance']} {node['terminal']} on {node['layer']} at "
        f"({node['place'][0]:.2f}, {node['place'][1]:.2f}), {node['volts']:.5f} V",
        "",
        f"worst strap or via array of each layer, currents at {LOAD} times the workload power",
        f"{'layer':<11}{'item':<28}{'place':<58}{'current':>11}{'of 70%':>9}  note",
    ]
    for layer, item, where, current, used, verdict in tables[net]:
        lines.append(f"{layer:<11}{item:<28}{where:<58}{current:>8.4f} mA{used * 100:>8.1f}%  {verdict}".rstrip())
    lines += ["", "feed pins", f"{'edge':<7}{'pin':<52}{'at the workload power':>23}{f'at {LOAD} times it':>20}"]
    total = 0.0
    for feed in sorted(feeds[net], key=lambda item: (-item["box"][1], item["box"][0])):
        box = feed["box"]
        edge = "north" if box[1] > (die[1] + die[3]) / 2 else "south"
        place = f"{feed['layer']} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
        lines.append(f"{edge:<7}{place:<52}{feed['current'] / LOAD:>20.2f} mA{feed['current']:>17.2f} mA")
        total += feed["current"]
    lines.append(f"{'sum':<59}{total / LOAD:>20.2f} mA{total:>17.2f} mA")
    path = os.path.join(out_dir, f"em_{net}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"em: report {path}")

if over:
    fail(f"{over} layers or rails over their limit")
print("PASS em: every strap and via below its limit, and the drop within 2%")
