import bisect
import csv
import os
import re
import sys

LOAD = 1.25
SHARE = 0.70
SUPPLY = 1.20
PITCH = 60.0
HALF = 30.0
ROW = 3.78
STRAP_X = {"VSS": 35.16, "VDD": 65.16}
RAIL_Y = {"VSS": 22.68, "VDD": 22.68 + ROW}
LEVELS = [("Via1", "Metal1", "Metal2"), ("Via2", "Metal2", "Metal3"), ("Via3", "Metal3", "Metal4"),
          ("Via4", "Metal4", "Metal5")]
WINDOW = 25.0
PROBE = 5.0
RESOLUTION = 2e-6
TOP = 20
SHARE_TOP = 8


def fail(message):
    print(f"FAIL em_split: {message}")
    sys.exit(1)


try:
    import odb
except ImportError:
    fail("no odb module; run this script with openroad -python")

signoff = os.environ.get("EM_SIGNOFF", "build/signoff/cleobury_rla")
database = os.environ.get("EM_ODB", "build/flow/6_final.odb")
ir_dir = os.path.join(signoff, "ir")
instances_path = os.path.join(signoff, "power/instances.tsv")
out_path = os.environ.get("EM_SPLIT_OUT")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
tech_lef = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
nets = ["VDD", "VSS"]
inputs = [database, instances_path, tech_lef] + [os.path.join(ir_dir, f"{net}.{kind}") for net in nets
                                                  for kind in ("current.csv", "voltage.csv", "tcl")]
for path in inputs:
    if not os.path.isfile(path):
        fail(f"{path} not found")
lines = []


def emit(text=""):
    lines.append(text)


# dc limit of one cut at 70%, per um2 of cut area as check_em.py reads it
def cut_limit(layer):
    density = None
    side = None
    current = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if (words[0] == "LAYER" and len(words) == 2 or words[0].upper() in ("VIA", "VIARULE")) and current is None:
            current = (words[0], words[1])
        elif words[0] == "END" and current is not None and len(words) >= 2 and words[1] == current[1]:
            current = None
        elif current and current[0] == "LAYER" and current[1] == layer:
            if words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                density = float(words[2])
            elif words[0] == "WIDTH" and side is None:
                side = float(words[1]) ** 2
        elif current and current[0] != "LAYER" and words[0] == "LAYER" and words[1] == layer and side is None:
            current = (current[0], current[1], "cut")
        elif current and len(current) == 3 and words[0] == "RECT" and side is None:
            x1, y1, x2, y2 = map(float, words[1:5])
            side = (x2 - x1) * (y2 - y1)
    if density is None or side is None:
        fail(f"no DCCURRENTDENSITY or cut size for {layer} in {tech_lef}")
    return SHARE * density * side


via1_limit = cut_limit("Via1")
topvia_limit = cut_limit("TopVia1")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
if block is None:
    fail(f"no block in {database}")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_y0, core_y1 = core.yMin() / dbu, core.yMax() / dbu


def strap_index(net, x):
    return round((x - STRAP_X[net]) / PITCH)


def rail_index(net, y):
    return round((y - RAIL_Y[net]) / (2 * ROW))


def on_grid(value, origin, step):
    return abs((value - origin) / step - round((value - origin) / step)) * step < 0.02


# rail stacks, cut counts and collector joins from the database
stacks = {}
joins = {}
for net in nets:
    wires = [box for swire in block.findNet(net).getSWires() for box in swire.getWires()]
    collectors = []
    straps = []
    for box in wires:
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            cuts = [cut for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
            if not cuts or cuts[0].getTechLayer().getName() != "Via1":
                continue
            x, y = box.getViaXY()
            x, y = x / dbu, y / dbu
            if not on_grid(x, STRAP_X[net], PITCH) or not on_grid(y, RAIL_Y[net], 2 * ROW):
                continue
            half = (box.xMax() - box.xMin()) / dbu / 2
            stacks[(net, strap_index(net, x), rail_index(net, y))] = {
                "net": net, "x": x, "y": y, "cuts": len(cuts), "half": half,
                "levels": {name: 0.0 for name, _, _ in LEVELS}}
        elif box.getTechLayer().getName() == "TopMetal1":
            area = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            (collectors if box.getDX() > box.getDY() else straps).append(area)
    for area in straps:
        x = (area[0] + area[2]) / 2
        for edge, reaches in (("north", area[3] > core_y1 + 1.0), ("south", area[1] < core_y0 - 1.0)):
            if reaches and any(c[0] <= x <= c[2] and (c[1] > core_y1) == (edge == "north") for c in collectors):
                joins.setdefault((net, strap_index(net, x)), set()).add(edge)
if not stacks:
    fail(f"no rail stacks in {database}")

# cells on each rail span, and which of them are clock cells
powers = {}
with open(instances_path) as handle:
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader, None)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path} has the columns {header}")
    for number, row in enumerate(reader, 2):
        try:
            powers[row[0]] = float(row[5])
        except (ValueError, IndexError):
            fail(f"{instances_path}:{number} not understood: {' '.join(row)}")
clock_pattern = re.compile(r"^(clkbuf|clkload|delaybuf)")
pin_offsets = {}
bridges = {}
rail_cells = {}
missing = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName().replace("\\", "")
    if name not in powers:
        missing += 1
        continue
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2 / dbu
    clock = clock_pattern.match(name) is not None or master.getName().startswith("sg13g2_slgcp") or any(
        iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
        for iterm in inst.getITerms())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName() not in nets:
            continue
        key = (master.getName(), iterm.getMTerm().getName(), inst.getOrient())
        if key not in pin_offsets:
            shapes = [g for mpin in iterm.getMTerm().getMPins() for g in mpin.getGeometry()
                      if g.getTechLayer().getName() == "Metal1"]
            if not shapes:
                fail(f"{master.getName()} has no Metal1 shape on {key[1]}")
            ys = [(g.yMin() + g.yMax()) / 2 for g in shapes]
            stubs = [(g.xMin(), g.xMax()) for g in shapes if g.yMax() - g.yMin() > 0.45 * dbu]
            # the pin is the rail at the bottom or the top edge of the cell
            offset = 0 if sum(ys) / len(ys) < master.getHeight() / 2 else master.getHeight()
            if inst.getOrient() in ("MX", "R180"):
                offset = master.getHeight() - offset
            elif inst.getOrient() not in ("R0", "MY"):
                fail(f"{name} has the orientation {inst.getOrient()}")
            if stubs and inst.getOrient() in ("MY", "R180"):
                stubs = [(master.getWidth() - x1, master.getWidth() - x0) for x0, x1 in stubs]
            bridge = (min(x0 for x0, _ in stubs), max(x1 for _, x1 in stubs)) if stubs else None
            pin_offsets[key] = (offset, bridge)
        offset, bridge = pin_offsets[key]
        y = (box.yMin() + offset) / dbu
        net = net.getName()
        if not on_grid(y, RAIL_Y[net], 2 * ROW):
            fail(f"{name} has its {net} pin at y = {y:.3f}, on no rail of {net}")
        if bridge:
            bridges.setdefault((net, rail_index(net, y)), []).append(
                ((box.xMin() + bridge[0]) / dbu, (box.xMin() + bridge[1]) / dbu))
        rail_cells.setdefault((net, rail_index(net, y)), []).append((centre, powers[name] / SUPPLY, clock))
if missing:
    fail(f"{missing} cells of {database} have no power in {instances_path}")


def read_rows(path):
    expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                "Node1 Y location", "Current"]
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != expected:
            fail(f"{path} has the columns {header}")
        for number, row in enumerate(reader, 2):
            try:
                yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                fail(f"{path}:{number} not understood: {','.join(row)}")


def read_voltages(path, net):
    rails = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has the columns {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                fail(f"{path}:{number} not understood: {','.join(row)}")
            # a cell's voltage is given at one of its pin nodes, on the rail or on a stub beside it
            index = rail_index(net, y)
            if row[2] == "Metal1" and row[1] == net and abs(y - RAIL_Y[net] - index * 2 * ROW) < 1.3:
                rails.setdefault(index, []).append((x, volts))
    for points in rails.values():
        points.sort()
    return rails


def voltage_at(points, x):
    place = bisect.bisect_left(points, (x, -1.0))
    if place == 0 or place == len(points):
        return None
    (xa, va), (xb, vb) = points[place - 1], points[place]
    return va if xb == xa else va + (vb - va) * (x - xa) / (xb - xa)


# rail current near x: the solver joins each cell's pin to the rail nodes at its stubs and writes no current
# for those joins, so between the outer stubs of a cell the rail carries only part of the current; it is read
# on the rail segment nearest to x that lies under no such bridge of either row, and the span ends there
def rail_cut(segments, spans, x):
    found = None
    place = bisect.bisect_right(segments["starts"], x + WINDOW)
    while place > 0:
        place -= 1
        x0, x1, amps = segments["items"][place]
        if x0 < x - 2 * PITCH:
            break
        middle = (x0 + x1) / 2
        if abs(middle - x) > WINDOW:
            continue
        covered = bisect.bisect_left(spans, (middle, float("inf"))) - 1
        if covered >= 0 and spans[covered][0] < middle < spans[covered][1]:
            continue
        if found is None or abs(middle - x) < abs(found[0] - x):
            found = (middle, amps)
    return found


# direction of the rail current at x from the voltages either side, widened until the drop is resolved
def eastward(points, x):
    for reach in (PROBE, 2 * PROBE, 4 * PROBE):
        west, east = voltage_at(points, x - reach), voltage_at(points, x + reach)
        if west is not None and east is not None and abs(west - east) >= RESOLUTION:
            return 1 if west > east else -1
    return 0


feeds = {}
unread = {net: 0 for net in nets}
unsigned = {net: 0 for net in nets}
shifts = {net: [] for net in nets}
assigned = {net: 0.0 for net in nets}
strap_rows = []
for net in nets:
    sources = re.search(r"set ::so::sources \[list (.*)\]\n", open(os.path.join(ir_dir, f"{net}.tcl")).read())
    if not sources:
        fail(f"no sources in {ir_dir}/{net}.tcl")
    feeds[net] = [{"box": tuple(int(v) / dbu for v in box), "amps": 0.0}
                  for box in re.findall(r'"TopMetal1" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]', sources.group(1))]
    if len(feeds[net]) != 5:
        fail(f"{net} has {len(feeds[net])} feed pins in {ir_dir}/{net}.tcl, not 5")
    rails = {}
    unmatched = 0
    for layer0, x0, y0, layer1, x1, y1, amps in read_rows(os.path.join(ir_dir, f"{net}.current.csv")):
        for feed in feeds[net]:
            box = feed["box"]
            first = layer0 == "TopMetal1" and box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
            second = layer1 == "TopMetal1" and box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
            if first != second:
                feed["amps"] += amps
        if layer0 == layer1 == "Metal1" and y0 == y1 and on_grid(y0, RAIL_Y[net], 2 * ROW):
            rails.setdefault(rail_index(net, y0), []).append((min(x0, x1), max(x0, x1), amps))
        elif net == "VSS" and {layer0, layer1} <= {"Metal4", "Metal5", "TopMetal1"}:
            strap_rows.append((layer0, x0, y0, layer1, x1, y1, amps))
        for name, lower, upper in LEVELS:
            if {layer0, layer1} != {lower, upper}:
                continue
            # the solver joins the array to rail and pin nodes beside it, so match on either node
            stack = None
            for x, y in ((x1, y1), (x0, y0)) if layer1 == upper else ((x0, y0), (x1, y1)):
                found = stacks.get((net, strap_index(net, x), rail_index(net, y)))
                if found and abs(y - found["y"]) <= 0.6 and abs(x - found["x"]) <= max(found["half"], 2.5) + 0.5:
                    stack = found
                    break
            if stack:
                stack["levels"][name] += amps
            elif name != "Via4":
                unmatched += 1
    if unmatched:
        fail(f"{unmatched} Via1 to Via3 rows of {net} lie on no rail stack")
    for segments in rails.values():
        segments.sort()
    rails = {key: {"items": value, "starts": [item[0] for item in value], "extent": max(item[1] for item in value)}
             for key, value in rails.items()}
    voltages = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"), net)
    merged = {}
    for (bridge_net, index), spans_of_rail in bridges.items():
        if bridge_net != net:
            continue
        union = []
        for x0, x1 in sorted(spans_of_rail):
            if union and x0 <= union[-1][1]:
                union[-1] = (union[-1][0], max(union[-1][1], x1))
            else:
                union.append((x0, x1))
        merged[index] = union

    # split each stack: load of its span, and what crosses the rail at strap -/+ 30 um
    # sideways is positive where the stack carries current for cells beyond its span: flowing into the span
    # on VSS, out of it on VDD
    for key, stack in stacks.items():
        if stack["net"] != net:
            continue
        stack["via1"] = stack["levels"]["Via1"]
        stack["worst"] = max(stack["levels"].values())
        index = key[2]
        segments = rails.get(index)
        points = voltages.get(index, [])
        cuts = []
        stack["sides"] = []
        for direction in (-1, 1):
            x = stack["x"] + direction * HALF
            read = rail_cut(segments, merged.get(index, []), x) if segments else None
            if read is None and segments and segments["items"][0][0] < x < segments["extent"]:
                unread[net] += 1
            if read is None:
                read = (x, 0.0)
            cuts.append(read[0])
            shifts[net].append(abs(read[0] - x))
            inward = -direction * eastward(points, read[0])
            outward = inward if net == "VSS" else -inward
            if outward == 0 and read[1] >= 2e-6:
                unsigned[net] += 1
            signed = outward * read[1]
            stack["sides"].append({"amps": signed})
        inside = [cell for cell in rail_cells.get((net, index), []) if cuts[0] <= cell[0] < cuts[1]]
        stack["load"] = sum(cell[1] for cell in inside)
        stack["clock"] = sum(cell[2] for cell in inside)
        stack["clock_load"] = sum(cell[1] for cell in inside if cell[2])
        assigned[net] += stack["load"]
        stack["sideways"] = sum(side["amps"] for side in stack["sides"])
        stack["sum"] = stack["load"] + stack["sideways"]
        stack["signed"] = stack["via1"] if stack["sum"] >= 0 else -stack["via1"]
        stack["share"] = stack["worst"] * LOAD * 1000.0 / stack["cuts"] / via1_limit

total = {net: sum(feed["amps"] for feed in feeds[net]) for net in nets}


def milli(amps):
    return amps * 1000.0


def feed_name(stack):
    return "+".join(sorted(joins.get((stack["net"], strap_index(stack["net"], stack["x"])), []))) or "none"


emit(f"rail stacks and feed pins of the grid at the peak workload, written by scripts/em_split.py "
     f"from {database}")
emit()
emit(f"run         sign-off results in {signoff}")
emit(f"currents    mA at the workload power ({milli(total['VDD']):.2f} mA VDD, {milli(total['VSS']):.2f} mA VSS "
     f"at the feed pins); shares at {LOAD} times it against {SHARE * 100:.0f}% of DCCURRENTDENSITY, "
     f"{via1_limit:.5f} mA a Via1 to Via4 cut")
emit(f"stack       the Via1 current of the stack; the share uses the largest of its four levels")
emit(f"span        cells whose supply pin is on the stack's rail, with their centre between the two cuts, "
     "power / 1.2 V")
emit(f"cut         the rail segment clear of cell pins nearest to strap -/+ {HALF:.0f} um, within {WINDOW:.0f} um; "
     "its current is the sideways flow")
emit("sideways    positive where the stack serves cells beyond its span (into the span on VSS, out of it on VDD); "
     "direction from the rail voltages")
emit("balance     (span + sideways) / stack - 1; a stack is negative where it carries current against the feed "
     "direction")
for net in nets:
    ranked = sorted((stack for stack in stacks.values() if stack["net"] == net), key=lambda item: -item["via1"])
    shown = ranked[:TOP]
    by_share = sorted(ranked, key=lambda item: -item["share"])[:SHARE_TOP]
    emit()
    emit(f"{net} worst {TOP} rail stacks by current")
    emit(f"{'strap x':>8}{'rail y':>9}{'feed':>7}{'cuts':>5}{'stack':>8}{'1.25x':>8}{'span':>8}{'west':>8}"
         f"{'east':>8}{'sum':>8}{'balance':>8}{'clock cells':>13}")
    for stack in shown + [None] + by_share:
        if stack is None:
            emit(f"{net} worst {len(by_share)} rail stacks by share")
            continue
        west, east = stack["sides"]
        balance = stack["sum"] / stack["signed"] - 1.0 if stack["via1"] else 0.0
        clock = f"{stack['clock']} {milli(stack['clock_load']):.4f}" if stack["clock"] else "none"
        emit(f"{stack['x']:>8.2f}{stack['y']:>9.2f}{feed_name(stack):>7}{stack['cuts']:>5}"
             f"{milli(stack['signed']):>8.4f}{stack['share'] * 100:>7.1f}%{milli(stack['load']):>8.4f}"
             f"{milli(west['amps']):>8.4f}{milli(east['amps']):>8.4f}{milli(stack['sum']):>8.4f}"
             f"{balance * 100:>7.1f}%{clock:>13}")
    emit(f"top {TOP} by current: |stack| {milli(sum(x['via1'] for x in shown)):.3f} mA, span "
         f"{milli(sum(x['load'] for x in shown)):.3f} mA with clock cells {milli(sum(x['clock_load'] for x in shown)):.3f} mA, "
         f"|sideways| {milli(sum(abs(x['sideways']) for x in shown)):.3f} mA")
    failing = [x for x in ranked if x["share"] > 1.0]
    emit(f"over 100%: {len(failing)} stacks ({sum(x['signed'] < 0 for x in failing)} carried against the feed "
         f"direction), |stack| {milli(sum(x['via1'] for x in failing)):.3f} mA, span "
         f"{milli(sum(x['load'] for x in failing)):.3f} mA with clock cells "
         f"{milli(sum(x['clock_load'] for x in failing)):.3f} mA, |sideways| "
         f"{milli(sum(abs(x['sideways']) for x in failing)):.3f} mA")
    middle = sorted(shifts[net])[len(shifts[net]) // 2]
    emit(f"cuts lie a median {middle:.2f} um and at most {max(shifts[net]):.2f} um from strap -/+ {HALF:.0f} um")
    sizable = [stack for stack in ranked if stack["via1"] >= 0.02e-3]
    close = sum(abs(stack["sum"] - stack["signed"]) <= 0.05 * stack["via1"] for stack in sizable)
    emit(f"{close} of the {len(sizable)} stacks over 0.02 mA balance within 5%")
    emit(f"{unread[net]} crossings without a segment clear of cell pins within {WINDOW:.0f} um, "
         f"{unsigned[net]} without a resolved direction")
    spread = max(abs(stack["worst"] - stack["via1"]) / stack["worst"] for stack in ranked if stack["worst"] > 0)
    emit(f"the four via levels of a stack differ by at most {spread * 100:.1f}% of its largest")

# north-west vss topvia1 array over u_phase.u_ram0
macro = block.findInst("u_phase.u_ram0.u_macro")
if macro is None:
    fail(f"no u_phase.u_ram0.u_macro in {database}")
via_x, via_y, band = 395.16, 1390.26, 2.5
macro_x0, macro_x1 = macro.getBBox().xMin() / dbu, macro.getBBox().xMax() / dbu
left, right = via_x - HALF, via_x + HALF
topvias = {}
pins = {"west": 0.0, "span": 0.0, "east": 0.0}
crossing = {left: 0.0, right: 0.0}
for layer0, x0, y0, layer1, x1, y1, amps in strap_rows:
    if not (abs(y0 - via_y) <= band + 0.5 and abs(y1 - via_y) <= band + 0.5):
        continue
    middle = (x0 + x1) / 2
    if {layer0, layer1} == {"Metal5", "TopMetal1"}:
        topvias[round(x1 if layer1 == "TopMetal1" else x0, 2)] = topvias.get(
            round(x1 if layer1 == "TopMetal1" else x0, 2), 0.0) + amps
    elif layer0 != layer1 and macro_x0 <= middle <= macro_x1:
        part = "span" if left <= middle <= right else ("west" if middle < left else "east")
        pins[part] += amps
    elif layer0 == "Metal5":
        for x in crossing:
            if min(x0, x1) <= x < max(x0, x1):
                crossing[x] += amps
if via_x not in topvias:
    fail(f"no TopVia1 rows at ({via_x}, {via_y}) in {ir_dir}/VSS.current.csv")
emit()
emit(f"VSS TopVia1 array at ({via_x:.2f}, {via_y:.2f}) over u_phase.u_ram0.u_macro, Metal5 strap y = "
     f"{via_y - band:.2f} to {via_y + band:.2f}")
array = topvias[via_x]
emit(f"TopVia1 array        {milli(array):.4f} mA, {milli(array) * LOAD / 25 / topvia_limit * 100:.1f}% at {LOAD}x")
emit(f"SRAM pins, Via4 rows {milli(pins['span']):.4f} mA from x = {left:.2f} to {right:.2f}")
emit(f"strap from the west  {milli(crossing[left]):.4f} mA across x = {left:.2f}")
emit(f"strap from the east  {milli(crossing[right]):.4f} mA across x = {right:.2f}")
emit(f"sum                  {milli(pins['span'] + crossing[left] + crossing[right]):.4f} mA, balance "
     f"{((pins['span'] + crossing[left] + crossing[right]) / array - 1) * 100:.1f}%")
watts = re.search(r'"u_phase.u_ram0.u_macro" "([0-9.e+-]+)"', open(os.path.join(ir_dir, "VSS.tcl")).read())
if not watts:
    fail(f"no power of u_phase.u_ram0.u_macro in {ir_dir}/VSS.tcl")
emit(f"SRAM pins on the whole strap {milli(sum(pins.values())):.4f} mA, against {float(watts.group(1)) / SUPPLY * 1000:.4f} mA "
     "drawn by the whole macro")
emit(f"west of x = {left:.2f}: SRAM pins {milli(pins['west']):.4f} mA; TopVia1 arrays of the strap "
     + ", ".join(f"x = {x:.2f} {milli(amps):.4f} mA" for x, amps in sorted(topvias.items())
                 if macro_x0 <= x < via_x))

emit()
emit("feed pins, current at the pin and share of the net")
emit(f"{'net':<5}{'edge':<7}{'pin x':<18}{'workload':>10}{f'{LOAD}x':>10}{'share':>8}")
for net in nets:
    for feed in sorted(feeds[net], key=lambda item: (-item["box"][1], item["box"][0])):
        box = feed["box"]
        edge = "north" if box[1] > core_y1 else "south"
        emit(f"{net:<5}{edge:<7}{f'{box[0]:.2f} to {box[2]:.2f}':<18}{milli(feed['amps']):>10.2f}"
             f"{milli(feed['amps']) * LOAD:>10.2f}{feed['amps'] / total[net] * 100:>7.1f}%")

emit()
emit(f"all rail stacks, sums at the workload power")
emit(f"{'net':<5}{'stacks':>7}{'over 100%':>10}{'stack':>9}{'|stack|':>9}{'span':>9}{'sideways':>10}"
     f"{'positive':>10}{'reverse':>9}{'outside':>9}")
for net in nets:
    chosen = [stack for stack in stacks.values() if stack["net"] == net]
    over = sum(stack["share"] > 1.0 for stack in chosen)
    reverse = [stack for stack in chosen if stack["signed"] < 0]
    emit(f"{net:<5}{len(chosen):>7}{over:>10}{milli(sum(s['signed'] for s in chosen)):>9.3f}"
         f"{milli(sum(s['via1'] for s in chosen)):>9.3f}{milli(sum(s['load'] for s in chosen)):>9.3f}"
         f"{milli(sum(s['sideways'] for s in chosen)):>10.3f}"
         f"{milli(sum(max(s['sideways'], 0.0) for s in chosen)):>10.3f}{len(reverse):>9}"
         f"{milli(sum(cell[1] for (cell_net, _), cells in rail_cells.items() if cell_net == net for cell in cells) - assigned[net]):>9.3f}")
emit("stack is signed, |stack| is not; positive sums the sideways flow that stacks carry for cells beyond "
     "their span; reverse counts stacks carried against the feed direction; outside is the load of rail cells "
     "in no span")

text = "\n".join(lines) + "\n"
if out_path:
    with open(out_path, "w") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)
