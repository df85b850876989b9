#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
MAP_PREFIXES = {"*" + digit for digit in "0123456789"}
UNIT_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_lengths(path):
    nets = {}
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            row = dict(zip(columns, fields))
            nets[plain(row["net"])] = {
                "type": row["type"],
                "length": numpy.array([float(row[metal]) for metal in METALS]),
                "vias": numpy.array([float(row[cut]) for cut in CUTS]),
                "cuts": numpy.array([float(row[cut + "_cuts"]) for cut in CUTS]),
            }
    return nets


# total capacitance (fF) from the D_NET line and the sum of the RES section (ohm), per net
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                name = plain(names.get(fields[1], fields[1]))
                nets[name] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line[:2] in MAP_PREFIXES:
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*") and not line[1:2].isdigit():
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                nets[name][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        sys.exit(f"{path}: no units or no nets")
    return nets, cap_scale


# worst setup slack per endpoint from report_checks -format end
def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
            if match:
                pin = match.group(1)
                slacks[pin] = min(float(match.group(2)), slacks.get(pin, float("inf")))
    if not slacks:
        sys.exit(f"{path}: no endpoint slacks")
    return slacks


# platform per-layer values in fF/um and ohm/um, and the via resistances that open_stage sets over them
def read_platform(set_rc, flow_setup):
    cap = {}
    res = {}
    wire = {}
    with open(set_rc) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
            if match:
                options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
                if "resistance" in options:
                    res[match.group(2)] = float(options["resistance"]) * 1e3
                if "capacitance" in options:
                    cap[match.group(2)] = float(options["capacitance"]) * 1e3
            match = re.match(r"set_wire_rc\s+-(signal|clock)(.*)", line)
            if match:
                options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(2)))
                wire[match.group(1)] = (float(options["resistance"]) * 1e3, float(options["capacitance"]) * 1e3)
    with open(flow_setup) as handle:
        text = handle.read()
    match = re.search(r"foreach \{layer ohms\} \{([^}]*)\} \{\s*\n\s*set_layer_rc -via", text)
    if not match:
        sys.exit(f"{flow_setup}: via resistance override not found")
    fields = match.group(1).split()
    for layer, ohms in zip(fields[0::2], fields[1::2]):
        res[layer] = float(ohms)
    return cap, res, wire


# Lawson and Hanson's active-set method
def nnls(matrix, target, iterations=200):
    rows, columns = matrix.shape
    scale = numpy.linalg.norm(matrix, axis=0)
    scale[scale == 0] = 1.0
    a = matrix / scale
    x = numpy.zeros(columns)
    passive = numpy.zeros(columns, dtype=bool)
    for _ in range(iterations):
        gradient = a.T @ (target - a @ x)
        free = ~passive & (gradient > 1e-10 * numpy.abs(gradient).max())
        if not free.any():
            break
        passive[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            z = numpy.zeros(columns)
            z[passive] = numpy.linalg.lstsq(a[:, passive], target, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            blocked = passive & (z <= 0)
            step = numpy.min(x[blocked] / (x[blocked] - z[blocked]))
            x = x + step * (z - x)
            passive &= x > 1e-12
    return x / scale


def spread(values):
    if len(values) == 0:
        return float("nan"), float("nan")
    return float(numpy.median(values)), float(numpy.percentile(values, 90))


def relative_error(predicted, actual):
    return numpy.abs(predicted - actual) / actual


def fit(lengths, extracted):
    names = sorted(name for name in lengths if name in extracted and extracted[name][0] > 0)
    length = numpy.array([lengths[name]["length"] for name in names])
    vias = numpy.array([lengths[name]["vias"] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    used_metals = length.sum(axis=0) > 0
    used_cuts = vias.sum(axis=0) > 0
    cap_per_um = numpy.zeros(len(METALS))
    cap_per_um[used_metals] = nnls(length[:, used_metals], cap)
    design = numpy.hstack([length[:, used_metals], vias[:, used_cuts]])
    solved = nnls(design, res)
    res_per_um = numpy.zeros(len(METALS))
    res_per_um[used_metals] = solved[:used_metals.sum()]
    res_per_via = numpy.zeros(len(CUTS))
    res_per_via[used_cuts] = solved[used_metals.sum():]
    return {
        "names": names,
        "length": length,
        "vias": vias,
        "cap": cap,
        "res": res,
        "used_metals": used_metals,
        "used_cuts": used_cuts,
        "cap_per_um": cap_per_um,
        "res_per_um": res_per_um,
        "res_per_via": res_per_via,
    }


def figure(value, digits=4):
    return f"{value:.{digits}g}" if value == value else "n/a"


def main():
    parser = argparse.ArgumentParser(description="fit per-layer wire and via parasitics to an extraction")
    parser.add_argument("--run", required=True)
    parser.add_argument("--lengths", required=True, help="per-net dump of scripts/rc_calibrate.tcl")
    parser.add_argument("--spef", required=True, help="extraction of the same database, slow corner")
    parser.add_argument("--corner-spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--set-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/setRC.tcl"))
    parser.add_argument("--flow-setup", default="flow/scripts/flow_setup.tcl")
    parser.add_argument("--values", help="set_layer_rc and set_wire_rc lines to write")
    parser.add_argument("--check", nargs=4, action="append", default=[], metavar=("CASE", "SPEF", "LOG", "ENDPOINTS"),
                        help="estimate on the global route ('-' for the extraction itself), its log and endpoint report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lengths = read_lengths(args.lengths)
    extracted, slow_scale = read_spef(args.spef)
    platform_cap, platform_res, platform_wire = read_platform(args.set_rc, args.flow_setup)
    result = fit(lengths, extracted)
    length = result["length"]
    vias = result["vias"]
    cap = result["cap"]
    res = result["res"]
    types = numpy.array([lengths[name]["type"] for name in result["names"]])
    cuts = numpy.array([lengths[name]["cuts"] for name in result["names"]])

    platform_cap_per_um = numpy.array([platform_cap.get(metal, float("nan")) for metal in METALS])
    platform_res_per_um = numpy.array([platform_res.get(metal, float("nan")) for metal in METALS])
    platform_res_per_via = numpy.array([platform_res.get(cut, float("nan")) for cut in CUTS])
    cap_before = length @ numpy.nan_to_num(platform_cap_per_um)
    res_before = length @ numpy.nan_to_num(platform_res_per_um) + vias @ numpy.nan_to_num(platform_res_per_via)
    cap_after = length @ result["cap_per_um"]
    res_after = length @ result["res_per_um"] + vias @ result["res_per_via"]

    lines = []
    out = lines.append
    out(f"Generated by scripts/rc_fit.py from run {args.run}'s 5_3_route database (detailed routes, before repair) "
        f"and its sign-off extraction (OpenRCX).")
    out("")
    out(f"Per-net routed lengths: {args.lengths} (scripts/rc_calibrate.tcl)")
    out(f"Extraction fitted: {args.spef} (C_UNIT scale {slow_scale / 1e3:g} pF)")
    out(f"Platform values: {args.set_rc}, via resistances as set by open_stage in {args.flow_setup}")
    signal = types == "SIGNAL"
    clock = types == "CLOCK"
    out(f"Nets fitted: {len(result['names'])} ({signal.sum()} signal, {clock.sum()} clock), every signal and clock "
        f"net with detailed wires that the extraction holds with a nonzero capacitance, no sampling.")
    out("Capacitance is the D_NET total (ground and coupling) and resistance the sum of the net's RES section, both "
        "fitted by non-negative least squares on absolute values, with no constant term.")
    out("")

    out("Wire capacitance per layer (fF/um) and resistance per layer (ohm/um)")
    out("")
    out(f"{'layer':<10} {'length um':>11} {'C platform':>11} {'C fitted':>10} {'ratio':>7} "
        f"{'R platform':>11} {'R fitted':>10} {'ratio':>7}")
    for index, metal in enumerate(METALS):
        total = length[:, index].sum()
        if total == 0:
            out(f"{metal:<10} {0:>11.0f}   not used by any signal or clock net, not fitted")
            continue
        pc = platform_cap_per_um[index]
        pr = platform_res_per_um[index]
        fc = result["cap_per_um"][index]
        fr = result["res_per_um"][index]
        out(f"{metal:<10} {total:>11.0f} {figure(pc):>11} {figure(fc):>10} {figure(fc / pc, 3):>7} "
            f"{figure(pr):>11} {figure(fr):>10} {figure(fr / pr, 3):>7}")
    out("")
    out("Via resistance (ohm per via)")
    out("")
    out(f"{'cut layer':<10} {'vias':>9} {'cuts':>9} {'platform':>9} {'fitted':>8} {'ratio':>7}")
    for index, cut in enumerate(CUTS):
        count = vias[:, index].sum()
        if count == 0:
            out(f"{cut:<10} {0:>9.0f}   not used by any signal or clock net, not fitted")
            continue
        pv = platform_res_per_via[index]
        fv = result["res_per_via"][index]
        out(f"{cut:<10} {count:>9.0f} {cuts[:, index].sum():>9.0f} {figure(pv):>9} {figure(fv):>8} {figure(fv / pv, 3):>7}")
    out("")

    out("Per-net relative error |model - extracted| / extracted, median and 90th percentile")
    out("")
    out(f"{'quantity':<12} {'nets':<7} {'platform median':>16} {'p90':>7} {'fitted median':>14} {'p90':>7} "
        f"{'platform sum/extracted':>23} {'fitted sum/extracted':>21}")
    for quantity, before, after, actual in (("capacitance", cap_before, cap_after, cap),
                                            ("resistance", res_before, res_after, res)):
        for label, mask in (("all", numpy.ones_like(signal)), ("signal", signal), ("clock", clock),
                            (">100 fF", cap > 100.0)):
            keep = mask & (actual > 0)
            b50, b90 = spread(relative_error(before[keep], actual[keep]))
            a50, a90 = spread(relative_error(after[keep], actual[keep]))
            out(f"{quantity:<12} {label:<7} {b50:>16.3f} {b90:>7.3f} {a50:>14.3f} {a90:>7.3f} "
                f"{before[keep].sum() / actual[keep].sum():>23.3f} {after[keep].sum() / actual[keep].sum():>21.3f}")
    out("")

    corner_fits = {"slow": result}
    out("Other corners")
    out("")
    for corner, path in args.corner_spef:
        other, scale = read_spef(path)
        same_res = all(abs(other[name][1] - extracted[name][1]) <= 1e-6 * max(1.0, extracted[name][1])
                       for name in result["names"])
        ratios = numpy.array([other[name][0] / extracted[name][0] for name in result["names"]])
        corner_fits[corner] = fit(lengths, other)
        fitted = corner_fits[corner]
        out(f"{corner}: {path} (C_UNIT scale {scale / 1e3:g} pF). Net capacitance against the slow extraction "
            f"{ratios.min():.4f} to {ratios.max():.4f}, resistance {'identical' if same_res else 'different'}.")
        out("  fitted C (fF/um): " + ", ".join(f"{metal} {figure(fitted['cap_per_um'][i])}" for i, metal in enumerate(METALS)
                                                if fitted["used_metals"][i]))
        out("  fitted R (ohm/um): " + ", ".join(f"{metal} {figure(fitted['res_per_um'][i])}" for i, metal in enumerate(METALS)
                                                 if fitted["used_metals"][i]))
        out("  fitted via R (ohm): " + ", ".join(f"{cut} {figure(fitted['res_per_via'][i])}" for i, cut in enumerate(CUTS)
                                                  if fitted["used_cuts"][i]))
    out("")

    # set_wire_rc from the layer mix that each class of net was routed on
    out("set_wire_rc for estimate_parasitics -placement, from the length-weighted layer mix")
    out("")
    out(f"{'class':<7} " + " ".join(f"{metal:>9}" for metal in METALS[:5]) +
        f" {'R ohm/um':>9} {'C fF/um':>8} {'vias/um':>8} {'R with vias':>12} {'platform R':>11} {'platform C':>11}")
    wire_values = {}
    for label, mask in (("signal", signal), ("clock", clock)):
        layer_length = length[mask].sum(axis=0)
        share = layer_length / layer_length.sum()
        mix_res = share @ result["res_per_um"]
        mix_cap = share @ result["cap_per_um"]
        via_res = (vias[mask].sum(axis=0) @ result["res_per_via"]) / layer_length.sum()
        wire_values[label] = (share, vias[mask].sum(axis=0) / layer_length.sum())
        out(f"{label:<7} " + " ".join(f"{value:>9.3f}" for value in share[:5]) +
            f" {mix_res:>9.4g} {mix_cap:>8.4g} {vias[mask].sum() / layer_length.sum():>8.3f} {mix_res + via_res:>12.4g} "
            f"{platform_wire[label][0]:>11.4g} {platform_wire[label][1]:>11.4g}")
    out("The R column is the layer mix alone. The placement estimate has no vias, so the Tcl below takes 'R with vias', "
        "which spreads the fitted via resistance over the routed length (vias carry most of the resistance of a net).")
    out("")

    tcl = []
    for corner, fitted in corner_fits.items():
        if corner not in ("slow", "fast"):
            continue
        for index, metal in enumerate(METALS):
            if fitted["used_metals"][index]:
                tcl.append(f"set_layer_rc -corner {corner} -layer {metal} -resistance {fitted['res_per_um'][index] / 1e3:.5E} "
                           f"-capacitance {fitted['cap_per_um'][index] / 1e3:.5E}")
        for index, cut in enumerate(CUTS):
            if fitted["used_cuts"][index]:
                tcl.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {fitted['res_per_via'][index] / 1e3:.5E}")
        for label in ("signal", "clock"):
            share, via_density = wire_values[label]
            wire_res = share @ fitted["res_per_um"] + via_density @ fitted["res_per_via"]
            tcl.append(f"set_wire_rc -corner {corner} -{label} -resistance {wire_res / 1e3:.5E} "
                       f"-capacitance {share @ fitted['cap_per_um'] / 1e3:.5E}")
    out("Resulting Tcl (kohm/um, pF/um, kohm), per corner from that corner's extraction")
    out("")
    lines.extend(tcl)
    out("")
    if args.values:
        with open(args.values, "w") as handle:
            handle.write("\n".join(tcl) + "\n")

    if args.check:
        out("Check on the global route (5_2_groute) against the extraction of 5_3_route, slow corner")
        out("")
        out(f"{'case':<26} {'signal median':>13} {'p90':>6} {'clock median':>13} {'p90':>6} "
            f"{'>100 fF p10':>11} {'median':>7} {'p90':>6} {'WNS ns':>7} {'slew viol':>9} {'cap viol':>8}")
        libraries = set()
        large = [name for name in lengths if extracted.get(name, (0,))[0] > 100.0]
        for case, spef, log, _ in args.check:
            with open(log) as handle:
                text = handle.read()
            wns = re.search(r"worst setup slack slow (\S+) ns", text)
            violations = re.search(r"max slew violations (\d+), max capacitance violations (\d+)", text)
            if not wns or not violations:
                sys.exit(f"{log}: no worst setup slack or violation count line")
            libraries.update(re.findall(r"^liberty (\S+)$", text, re.M))
            tail = f"{float(wns.group(1)):>7.3f} {violations.group(1):>9} {violations.group(2):>8}"
            if spef == "-":
                out(f"{case:<26} {'':>13} {'':>6} {'':>13} {'':>6} {'':>11} {'':>7} {'':>6} {tail}")
                continue
            estimate, _ = read_spef(spef)
            cells = []
            for label in ("SIGNAL", "CLOCK"):
                ratios = numpy.array([estimate[name][0] / extracted[name][0] for name, net in lengths.items()
                                      if net["type"] == label and name in estimate and extracted.get(name, (0,))[0] > 0])
                cells.append(spread(ratios))
            ratios = numpy.array([estimate[name][0] / extracted[name][0] for name in large if name in estimate])
            out(f"{case:<26} {cells[0][0]:>13.3f} {cells[0][1]:>6.3f} {cells[1][0]:>13.3f} {cells[1][1]:>6.3f} "
                f"{numpy.percentile(ratios, 10):>11.3f} {numpy.median(ratios):>7.3f} {numpy.percentile(ratios, 90):>6.3f} {tail}")
        for case, spef, log, endpoints in args.check:
            out(f"{case}: {spef if spef != '-' else 'no estimate'}, slack from {log} and {endpoints}")
        out(f"Ratios are estimated over extracted total net capacitance per net. The >100 fF columns take the "
            f"{len(large)} signal and clock nets whose extracted capacitance is above 100 fF. Violation counts are "
            f"those of report_check_types with the functional constraints, over both corners for the estimates and "
            f"over the slow corner alone for the extraction, since only its SPEF is read. Case (b) takes the Tcl "
            f"above on top of the platform's values, as open_stage sets them. Standard-cell timing was read from "
            f"{', '.join(sorted(libraries)) or 'no liberty named in the logs'}.")
        out("")

    if args.check:
        slacks = {case: read_endpoints(endpoints) for case, _, _, endpoints in args.check}
        target_case = [case for case, spef, _, _ in args.check if spef == "-"][0]
        target = slacks[target_case]
        out("Setup slack per endpoint at the slow corner against the extraction (ns, estimate minus extraction)")
        out("")
        out(f"{'case':<26} {'endpoints':>9} {'violating':>9} {'TNS':>8} {'p10':>7} {'median':>7} {'p90':>7}")
        for case, _, _, _ in args.check:
            common = [pin for pin in target if pin in slacks[case]]
            difference = numpy.array([slacks[case][pin] - target[pin] for pin in common])
            values = numpy.array(list(slacks[case].values()))
            out(f"{case:<26} {len(values):>9} {(values < 0).sum():>9} {values[values < 0].sum():>8.2f} "
                f"{numpy.percentile(difference, 10):>7.3f} {numpy.median(difference):>7.3f} {numpy.percentile(difference, 90):>7.3f}")
        out("")
        out("The extraction's worst endpoints and the slack that each case gives them")
        out("")
        worst = sorted(target, key=target.get)[:8]
        width = max(len(pin) for pin in worst)
        out(f"{'endpoint':<{width}} " + " ".join(f"{case[:26]:>26}" for case, _, _, _ in args.check))
        for pin in worst:
            out(f"{pin:<{width}} " + " ".join(f"{slacks[case].get(pin, float('nan')):>26.3f}" for case, _, _, _ in args.check))
        out("")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
