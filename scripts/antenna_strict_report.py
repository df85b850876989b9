import os
import sys

rule_limit = 200.0
allowed_ratio = 220.0

# tag of the cumulative ratio that each Ant.b and Ant.d layer rule tests
cumulative_tags = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
layer_order = list(cumulative_tags)

# kit gds layers, Cont to Metal5, and pin labels
gatpoly = (5, 0)
conductors = [(6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
label_layers = {(8, 25): (8, 0), (10, 25): (10, 0), (30, 25): (30, 0), (50, 25): (50, 0), (67, 25): (67, 0)}


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    fail("no klayout module in this python; run it with $PYTHON_EXE")

report_path, gds_path, top_name, took = sys.argv[1:5]
if not os.path.isfile(report_path):
    fail(f"{report_path} not found")
report = rdb.ReportDatabase("")
try:
    report.load(report_path)
except RuntimeError as error:
    fail(f"{report_path} could not be read: {error}")
if report.top_cell_name != top_name:
    fail(f"{report_path} is for top cell '{report.top_cell_name}', not {top_name}")
categories = {category.rdb_id(): category.name() for category in report.each_category()}
for needed in ("Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"):
    if needed not in categories.values():
        fail(f"{report_path} has no category {needed}, so the deck did not run through")

# items, with the ratio that the deck writes as a float value tagged by its name
items = []
for item in report.each_item():
    rule = categories.get(item.category_id(), "?")
    cell = report.cell_by_id(item.cell_id())
    values = {}
    box = None
    for value in item.each_value():
        if value.tag_id:
            values[report.tag_name(value.tag_id)] = value.float() if value.is_float() else None
        elif value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_box():
            box = value.box()
        elif value.is_edge_pair():
            box = value.edge_pair().bbox()
    if box is None:
        fail(f"a {rule} item has no shape")
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    tag = cumulative_tags.get(layer)
    items.append({"rule": rule, "layer": layer, "tag": tag, "ratio": values.get(tag) if tag else None,
                  "box": box, "cell": cell.name() if cell else "?"})

counts = {}
for item in items:
    counts[item["rule"]] = counts.get(item["rule"], 0) + 1
for rule in sorted(counts):
    print(f"antenna_strict: {rule} {counts[rule]} items")

wire_items = [item for item in items if item["rule"].startswith("Ant.b_")]
unreadable = [item for item in wire_items if item["ratio"] is None]
for item in unreadable[:10]:
    print(f"FAIL antenna_strict: {item['rule']} item at {item['box'].center()} has no float value {item['tag']}")
if unreadable:
    fail(f"{len(unreadable)} Ant.b items without a readable ratio in {report_path}")
if any(item["ratio"] < rule_limit for item in wire_items):
    fail(f"Ant.b items below the deck's limit of {rule_limit:g} in {report_path}, so the report is not understood")

# names from the layout: the instance under a gate (property 1, as the def reader writes it), the
# labelled net of its master that holds the gate, and property 1 of the wires that touch that net
layout = None
top = None
extractions = {}


def read_layout():
    global layout, top
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{gds_path} could not be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds_path} has no cell {top_name}")


def extract(cell):
    if cell.cell_index() in extractions:
        return extractions[cell.cell_index()]
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    gate = netlist.make_polygon_layer(layout.layer(*gatpoly), "gatpoly")
    netlist.connect(gate)
    layers = {}
    previous = gate
    for number in conductors:
        region = netlist.make_polygon_layer(layout.layer(*number), f"layer{number[0]}")
        netlist.connect(region)
        netlist.connect(previous, region)
        layers[number] = region
        previous = region
    for text, metal in label_layers.items():
        netlist.connect(layers[metal], netlist.make_text_layer(layout.layer(*text), f"label{text[0]}"))
    netlist.extract_netlist()
    circuit = netlist.netlist().circuit_by_name(cell.name)
    nets = [(net, netlist.shapes_of_net(net, gate, True)) for net in circuit.each_net() if net.name] if circuit else []
    extractions[cell.cell_index()] = (netlist, layers, nets)
    return extractions[cell.cell_index()]


def pin_and_net(instance, local):
    netlist, layers, nets = extract(instance.cell)
    probe = db.Region(db.DBox(local, local).enlarged(0.001).to_itype(layout.dbu))
    for net, gates in nets:
        if gates.interacting(probe).is_empty():
            continue
        reach = {}
        for number in conductors:
            region = netlist.shapes_of_net(net, layers[number], True).transformed(instance.cplx_trans)
            if not region.is_empty():
                reach[number] = region
        return net.name.replace("<", "[").replace(">", "]"), wire_names(reach)
    return None, ""


def layer_shapes(cell, trans):
    shapes = {}
    for number in conductors:
        index = layout.find_layer(*number)
        if index is not None:
            region = db.Region(db.RecursiveShapeIterator(layout, cell, index)).transformed(trans)
            if not region.is_empty():
                shapes[number] = region
    return shapes


def wire_names(reach):
    # the def reader names wires but not the via cells that join them to a pin, so the vias that
    # touch the pin are added before the wires are looked up
    bounds = db.Box()
    for region in reach.values():
        bounds += region.bbox()
    for via in top.each_overlapping_inst(bounds):
        if not via.cell.name.upper().startswith("VIA"):
            continue
        shapes = layer_shapes(via.cell, via.cplx_trans)
        if any(not reach[number].interacting(region).is_empty() for number, region in shapes.items() if number in reach):
            for number, region in shapes.items():
                reach[number] = reach.get(number, db.Region()) + region
    names = set()
    for number, region in reach.items():
        position = conductors.index(number)
        for neighbour in conductors[max(position - 1, 0):position + 2]:
            index = layout.find_layer(*neighbour)
            if index is None:
                continue
            for shape in top.shapes(index).each_overlapping(region.bbox()):
                name = shape.property(1)
                if name and not region.interacting(db.Region(shape.polygon)).is_empty():
                    names.add(str(name))
    return " or ".join(sorted(names))


descriptions = {}


def describe(item):
    key = (item["cell"], str(item["box"]))
    if key not in descriptions:
        descriptions[key] = name_of(item)
    return descriptions[key]


def name_of(item):
    centre = item["box"].center()
    where = f"({centre.x:.2f}, {centre.y:.2f})"
    if item["cell"] != top_name:
        return f"cell {item['cell']}", f"{where} in that cell"
    if layout is None:
        read_layout()
    gatpoly_index = layout.find_layer(*gatpoly)
    for instance in top.each_overlapping_inst(db.DBox(centre, centre).enlarged(0.001)):
        local = instance.dcplx_trans.inverted() * centre
        window = db.DBox(local, local).enlarged(0.001).to_itype(layout.dbu)
        probe = db.RecursiveShapeIterator(layout, instance.cell, gatpoly_index, window)
        if gatpoly_index is None or probe.at_end():
            continue
        name = instance.property(1) or f"unnamed {instance.cell.name}"
        pin, net = pin_and_net(instance, local)
        if pin is None:
            return f"{name} ({instance.cell.name}) internal net", where
        return f"{name}/{pin}" + (f" (net {net})" if net else ""), where
    return "no instance", where


# one line per instance pin and rule, or per gate where the pin has no name
groups = {}
for item in items:
    name, where = describe(item)
    key = name if not name.startswith(("no instance", "cell ")) else f"{name} {where}"
    family = item["rule"].split("_")[0]
    groups.setdefault((family, key), {"place": f"{name} at {where}", "items": []})["items"].append(item)


def ratios(entry_items, threshold):
    ordered = sorted(entry_items, key=lambda item: layer_order.index(item["layer"]))
    first = next((item for item in ordered if item["ratio"] > threshold), ordered[0])
    text = f"ratio {first['ratio']:.1f} on {first['layer']}"
    highest = max(ordered, key=lambda item: item["ratio"])
    if highest["ratio"] > first["ratio"] + 0.05:
        text += f", {highest['ratio']:.1f} on {highest['layer']}"
    return text


faults = 0
notes = 0
other_rules = {}
for (family, key), entry in groups.items():
    place = entry["place"]
    if family == "Ant.b":
        if any(item["ratio"] > allowed_ratio for item in entry["items"]):
            faults += 1
            print(f"FAIL antenna_strict: {place}: {ratios(entry['items'], allowed_ratio)}, over {allowed_ratio:g}")
        else:
            notes += 1
            print(f"NOTE antenna_strict: {place}: {ratios(entry['items'], 0)}, within {allowed_ratio:g}")
        continue
    other_rules[family] = other_rules.get(family, 0) + len(entry["items"])
    if all(item["ratio"] is not None for item in entry["items"]):
        print(f"FAIL antenna_strict: {place}: {family} {ratios(entry['items'], 0)}")
    else:
        print(f"FAIL antenna_strict: {place}: {', '.join(sorted({item['rule'] for item in entry['items']}))}")

if faults or other_rules:
    others = ", ".join(f"{family} {count} items" for family, count in sorted(other_rules.items()))
    fail(f"input pins over a ratio of {allowed_ratio:g}: {faults}, other rules: {others or 'none'}, in {gds_path}")
print(f"PASS antenna_strict: no input pin over a ratio of {allowed_ratio:g}, {notes} between {rule_limit:g} and "
      f"{allowed_ratio:g}, no item of another rule, in {gds_path}, deck run {took}")
