#!/usr/bin/env python3
"""Wire values against sign-off"""

import argparse
import math
import os
import re
import statistics
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LENGTH_BINS = [(0.0, 50.0, "<50 um"), (50.0, 200.0, "50-200 um"), (200.0, 500.0, "200-500 um"), (500.0, math.inf, ">500 um")]
LONG_NET_OHMS = 200.0
UNIT_SCALES = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}
SETUP_ROLES = ("setup", "output setup")


class InputError(Exception):
    pass


def progress(message):
    print(f"rc_compare: {message}", flush=True)


def plain_name(name):
    return name.replace("\\", "")


def open_input(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path}: missing or empty")
    return open(path, encoding="utf-8")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


# Technology LEF: layer values and cuts per via
def read_lef(path):
    layers = {}
    vias = {}
    block = None
    name = None
    layer = None
    with open_input(path) as lef:
        for line_number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            keyword = words[0].upper()
            if block is None and keyword == "PROPERTYDEFINITIONS":
                block = name = keyword
            elif block is None and keyword in ("LAYER", "VIA", "VIARULE", "SITE") and len(words) >= 2:
                block = keyword
                name = words[1]
                if block == "LAYER":
                    layers[name] = {}
                elif block == "VIA":
                    vias[name] = {}
                    layer = None
            elif block is not None and keyword == "END" and len(words) >= 2 and words[1] == name:
                block = None
            elif block == "LAYER":
                values = layers[name]
                if keyword == "TYPE":
                    values["type"] = words[1]
                elif keyword == "WIDTH" and len(words) == 2:
                    values["width"] = number(words[1], where)
                elif keyword == "RESISTANCE":
                    values["resistance"] = number(words[-1], where)
                elif keyword == "CAPACITANCE":
                    values["capacitance"] = number(words[-1], where)
                elif keyword == "EDGECAPACITANCE":
                    values["edge"] = number(words[-1], where)
            elif block == "VIA":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer in CUT_LAYERS:
                    vias[name][layer] = vias[name].get(layer, 0) + 1
    vias = {via: cuts for via, cuts in vias.items() if cuts}
    if not vias or not all(layer in layers for layer in ROUTING_LAYERS[:5] + CUT_LAYERS[:4]):
        raise InputError(f"{path}: no vias, or layers Metal1 to Metal5 and Via1 to Via4 missing")
    return layers, vias


# Platform wire script: set_layer_rc and set_wire_rc values
def read_wire_script(path):
    values = {}
    with open_input(path) as script:
        for line_number, line in enumerate(script, 1):
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            where = f"{path}:{line_number}"
            if words[0] == "set_wire_rc":
                key = "wire_clock" if "-clock" in words else "wire_signal"
                options = dict(zip(words[2::2], words[3::2]))
            else:
                key = options.get("-layer") or options.get("-via")
            if key is None or "-resistance" not in options:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            values[key] = {
                "resistance": number(options["-resistance"], where) * 1e3,
                "capacitance": number(options.get("-capacitance", "nan"), where) * 1e3,
            }
    if not values:
        raise InputError(f"{path}: no set_layer_rc line")
    return values


# Extraction rules: wire resistance of each metal, which the rules give per nm
def read_rules(path):
    resistance = {}
    with open_input(path) as rules:
        lines = iter(enumerate(rules, 1))
        for line_number, line in lines:
            match = re.match(r"Metal (\d+) RESOVER 0\s*$", line)
            if not match:
                continue
            next(lines)
            line_number, row = next(lines)
            words = row.split()
            if len(words) != 4:
                raise InputError(f"{path}:{line_number}: cannot read the first row of Metal {match.group(1)} RESOVER")
            resistance[ROUTING_LAYERS[int(match.group(1)) - 1]] = number(words[3], f"{path}:{line_number}") * 1e3
    if not resistance:
        raise InputError(f"{path}: no RESOVER table")
    return resistance


# Cut resistances that a layout session held when it extracted
def read_cuts(path):
    cuts = {}
    with open_input(path) as table:
        header = table.readline().split()
        if header != ["layer", "ohms_per_cut"]:
            raise InputError(f"{path}: header is not 'layer ohms_per_cut'")
        for line_number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != 2:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            cuts[words[0]] = number(words[1], f"{path}:{line_number}")
    return cuts


# Routed DEF: wire length per layer and cuts per cut layer of every net
def read_def(path, lef_vias):
    vias = dict(lef_vias)
    nets = {}
    units = None
    section = None
    statement = []
    with open_input(path) as design:
        for line_number, line in enumerate(design, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = number(stripped.split()[3], f"{path}:{line_number}")
                elif stripped.startswith("VIAS "):
                    section = "vias"
                elif stripped.startswith("NETS "):
                    section = "nets"
            elif section == "vias":
                if stripped.startswith("END VIAS"):
                    section = None
                elif stripped.startswith("-"):
                    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", stripped)
                    array = re.search(r"\+ ROWCOL (\d+) (\d+)", stripped)
                    if not layers:
                        raise InputError(f"{path}:{line_number}: via without + LAYERS")
                    cuts = int(array.group(1)) * int(array.group(2)) if array else 1
                    vias[stripped.split()[1]] = {layers.group(2): cuts}
            elif stripped.startswith("END NETS"):
                section = "done"
                break
            elif stripped:
                statement.append(stripped)
                if stripped.endswith(";"):
                    if units is None:
                        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line ahead of NETS")
                    name, net = read_net(" ".join(statement), vias, units, f"{path}:{line_number}")
                    nets[name] = net
                    statement = []
    if section != "done" or statement:
        raise InputError(f"{path}: NETS section missing or cut short")
    return nets


TOKEN = re.compile(r"[()]|[^\s()]+")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_net(text, vias, units, where):
    tokens = TOKEN.findall(text)
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: net statement does not begin with '- NAME'")
    net = {"length": {}, "cuts": {}, "clock": "+ USE CLOCK" in text}
    layer = None
    last = None
    routing = False
    position = 2
    try:
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "+":
                routing = tokens[position] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if routing:
                    layer = tokens[position + 1]
                    last = None
                    position += 1
                position += 1
            elif token == "(":
                end = tokens.index(")", position)
                values = tokens[position:end]
                position = end + 1
                if not routing:
                    continue
                if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                    raise InputError(f"{where}: cannot read the point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    net["length"][layer] = net["length"].get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif not routing or token in (";", "TAPER") or token in ORIENTATIONS:
                continue
            elif token == "NEW":
                layer = tokens[position]
                position += 1
                last = None
            elif token in ("RECT", "VIRTUAL"):
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                position = end + 1
                if token == "VIRTUAL":
                    last = (last[0] if values[0] == "*" else float(values[0]), last[1] if values[1] == "*" else float(values[1]))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 1
            elif token in vias:
                for cut, count in vias[token].items():
                    net["cuts"][cut] = net["cuts"].get(cut, 0) + count
            else:
                raise InputError(f"{where}: unknown word '{token}' in the routing")
            if routing and layer not in ROUTING_LAYERS:
                raise InputError(f"{where}: unknown routing layer '{layer}'")
    except (IndexError, ValueError, TypeError):
        raise InputError(f"{where}: cannot read the routing of {tokens[1]}")
    return plain_name(tokens[1]), net


# SPEF: total capacitance in pF and summed resistance in ohms of every net
# With raw_capacitance the number of *C_UNIT is taken as a corner scale and
# left out, so that the file gives the extraction itself.
def read_spef(path, raw_capacitance):
    nets = {}
    names = {}
    c_scale = None
    r_scale = None
    net = None
    section = None
    with open_input(path) as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "*C_UNIT":
                    c_scale = (1.0 if raw_capacitance else float(words[1])) * UNIT_SCALES[words[2][:-1].upper()] / 1e-12
                elif head == "*R_UNIT":
                    r_scale = float(words[1]) * UNIT_SCALES[words[2][:-3].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif section == "names" and head[0] == "*" and head[1:].isdigit():
                    names[head] = plain_name(words[1])
                elif head == "*D_NET":
                    if net is not None:
                        raise ValueError("*D_NET inside a net")
                    if c_scale is None or r_scale is None:
                        raise ValueError("*D_NET ahead of *C_UNIT and *R_UNIT")
                    net = {"capacitance": float(words[2]) * c_scale, "resistance": 0.0}
                    nets[names.get(words[1], plain_name(words[1]))] = net
                    section = "net"
                elif head in ("*CONN", "*CAP"):
                    section = head
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    if net is None:
                        raise ValueError("*END outside a net")
                    net = None
                    section = None
                elif section == "res":
                    if len(words) != 4:
                        raise ValueError("resistor line without four fields")
                    net["resistance"] += float(words[3]) * r_scale
                elif section == "*CAP":
                    if len(words) not in (3, 4):
                        raise ValueError("capacitor line without three or four fields")
                    float(words[-1])
            except (ValueError, KeyError, IndexError) as error:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()[:60]}' ({error})")
    if net is not None:
        raise InputError(f"{path}: file ends inside a net")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


# Setup slack by endpoint of the layout tool's session
def read_paths(path):
    slacks = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "role", "slack_ns", "startpoint"]:
            raise InputError(f"{path}: header is not 'endpoint role slack_ns startpoint'")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()[:60]}'")
            if fields[1] in SETUP_ROLES:
                slacks[fields[0]] = (number(fields[2], f"{path}:{line_number}"), fields[3])
    if not slacks:
        raise InputError(f"{path}: no setup endpoint")
    return slacks


# Setup slack by endpoint of sign-off's timing facts
def read_signoff_slacks(path):
    slacks = {}
    ended = False
    with open_input(path) as facts:
        for line_number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise InputError(f"{path}:{line_number}: slack line without seven fields")
            if fields[1] == "max" and fields[2] in SETUP_ROLES:
                slacks[fields[5]] = (number(fields[4], f"{path}:{line_number}"), fields[6])
    if not ended or not slacks:
        raise InputError(f"{path}: no setup slack, or the file has no end line")
    return slacks


# Least squares by normal equations
def least_squares(rows, targets):
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        used = [(i, value) for i, value in enumerate(row) if value]
        for i, value in used:
            vector[i] += value * target
            for j, other in used:
                matrix[i][j] += value * other
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise InputError("least squares: the layout does not tell the unknowns apart")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                for j in range(column, size):
                    matrix[row][j] -= factor * matrix[column][j]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def median_error(rows, targets, solution):
    errors = []
    for row, target in zip(rows, targets):
        if target > 0:
            predicted = sum(value * weight for value, weight in zip(row, solution))
            errors.append(abs(predicted - target) / target)
    return statistics.median(errors)


# Fit ohms per um and per cut, and fF per um, to one extraction
def fit_layers(design, spef, layers, cuts):
    r_rows, c_rows, resistances, capacitances = [], [], [], []
    for name, net in design.items():
        if name not in spef or not net["length"] or net["clock"]:
            continue
        lengths = [net["length"].get(layer, 0.0) for layer in layers]
        r_rows.append(lengths + [net["cuts"].get(cut, 0) for cut in cuts])
        c_rows.append(lengths)
        resistances.append(spef[name]["resistance"])
        capacitances.append(spef[name]["capacitance"] * 1e3)
    r_fit = least_squares(r_rows, resistances)
    c_fit = least_squares(c_rows, capacitances)
    return {
        "nets": len(r_rows),
        "resistance": dict(zip(layers + cuts, r_fit)),
        "capacitance": dict(zip(layers, c_fit)),
        "r_error": median_error(r_rows, resistances, r_fit),
        "c_error": median_error(c_rows, capacitances, c_fit),
    }


# Summed values per um of wire over a set of nets
def averages(design, spef, clock):
    length = resistance = capacitance = 0.0
    for name, net in design.items():
        if name in spef and net["length"] and net["clock"] == clock:
            length += sum(net["length"].values())
            resistance += spef[name]["resistance"]
            capacitance += spef[name]["capacitance"] * 1e3
    return resistance / length, capacitance / length


def spread(values):
    if len(values) < 2:
        return "-", "-", "-"
    deciles = statistics.quantiles(values, n=10)
    return f"{deciles[0]:.2f}", f"{statistics.median(values):.2f}", f"{deciles[8]:.2f}"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def value(number_or_none, digits):
    if number_or_none is None or (isinstance(number_or_none, float) and math.isnan(number_or_none)):
        return "-"
    return f"{number_or_none:.{digits}f}"


# Per layer and per via values from every source
def layer_tables(design, lef_layers, wire_script, rule_sets, cut_sets, fits):
    used_layers = [layer for layer in ROUTING_LAYERS if any(layer in net["length"] for net in design.values())]
    used_cuts = [cut for cut in CUT_LAYERS if any(cut in net["cuts"] for net in design.values())]
    lengths = {layer: sum(net["length"].get(layer, 0.0) for net in design.values()) for layer in used_layers}
    counts = {cut: sum(net["cuts"].get(cut, 0) for net in design.values()) for cut in used_cuts}

    header = ["layer", "wire um", "estimate R", "estimate C"] + [f"{name} rules R" for name in rule_sets] + ["LEF R", "LEF C"]
    for name in fits:
        header += [f"{name} fit R", f"{name} fit C"]
    rows = []
    for layer in used_layers:
        lef = lef_layers[layer]
        estimate = wire_script.get(layer, {})
        row = [layer, f"{lengths[layer]:,.0f}", value(estimate.get("resistance"), 3), value(estimate.get("capacitance"), 3)]
        row += [value(rules.get(layer), 3) for rules in rule_sets.values()]
        row += [value(lef["resistance"] / lef["width"], 3), value((lef["capacitance"] * lef["width"] + 2 * lef["edge"]) * 1e3, 3)]
        for fit in fits.values():
            row += [value(fit["resistance"][layer], 3), value(fit["capacitance"][layer], 3)]
        rows.append(row)
    text = table("Routing layers (R in ohm/um, C in fF/um)", header, rows)

    header = ["via", "cuts", "estimate R"] + [f"{name} tech R" for name in cut_sets] + ["LEF R"] + [f"{name} fit R" for name in fits]
    rows = []
    for cut in used_cuts:
        row = [cut, f"{counts[cut]:,}", value(wire_script.get(cut, {}).get("resistance"), 2)]
        row += [value(cuts.get(cut), 2) for cuts in cut_sets.values()]
        row += [value(lef_layers[cut].get("resistance"), 2)]
        row += [value(fit["resistance"][cut], 2) for fit in fits.values()]
        rows.append(row)
    text += "\n" + table("Vias (ohm per cut)", header, rows)

    rows = [[name, f"{fit['nets']:,}", f"{100 * fit['r_error']:.1f}", f"{100 * fit['c_error']:.1f}"] for name, fit in fits.items()]
    text += "\n" + table("Fits over the signal nets (median error per net, %)", ["extraction", "nets", "R error", "C error"], rows)
    return text


def top_layer(net):
    layers = [layer for layer in ROUTING_LAYERS if net["length"].get(layer, 0.0) > 0]
    return layers[-1] if layers else None


# Ratio of the reference extraction over another, by length and top layer
def ratio_tables(design, reference, other, reference_name, other_name):
    groups = {}
    for name, net in design.items():
        if name not in reference or name not in other or not net["length"]:
            continue
        if other[name]["resistance"] <= 0 or other[name]["capacitance"] <= 0:
            continue
        length = sum(net["length"].values())
        entry = (reference[name]["resistance"] / other[name]["resistance"],
                 reference[name]["capacitance"] / other[name]["capacitance"],
                 100.0 * sum(net["cuts"].values()) / length)
        label = next(label for low, high, label in LENGTH_BINS if low <= length < high)
        keys = [label, top_layer(net), "all nets"]
        for side, spef in ((reference_name, reference), (other_name, other)):
            if spef[name]["resistance"] > LONG_NET_OHMS:
                keys.append(f"{side} R > {LONG_NET_OHMS:.0f} ohm")
        for key in keys:
            groups.setdefault(key, []).append(entry)
    order = [label for _, _, label in LENGTH_BINS] + ROUTING_LAYERS + ["all nets"]
    order += [key for key in groups if key not in order]
    rows = []
    for key in order:
        if key in groups:
            entries = groups[key]
            rows.append([key, f"{len(entries):,}", f"{statistics.median(e[2] for e in entries):.1f}",
                         *spread([e[0] for e in entries]), *spread([e[1] for e in entries])])
    header = ["nets", "count", "cuts/100 um", "R p10", "R median", "R p90", "C p10", "C median", "C p90"]
    return table(f"Net totals, {reference_name} over {other_name}", header, rows)


# Worst setup endpoints of the reference timing against the other runs
def path_tables(reference, runs, count, reference_name):
    worst = sorted(reference.items(), key=lambda item: item[1][0])[:count]
    rows = []
    differences = {name: [] for name in runs}
    for endpoint, (slack, _) in worst:
        row = [endpoint, f"{slack:.3f}"]
        for name, slacks in runs.items():
            difference = slacks[endpoint][0] - slack
            differences[name].append(difference)
            row += [f"{slacks[endpoint][0]:.3f}", f"{1000 * difference:+.0f}"]
        rows.append(row)
    header = ["endpoint", reference_name]
    for name in runs:
        header += [name, f"{name} - {reference_name} ps"]
    endpoints = table(f"The {len(worst)} worst setup endpoints of {reference_name} at the slow corner (slack in ns)", header, rows)

    summary = []
    reference_worst = worst[0]
    for name, slacks in runs.items():
        spread_ps = [1000 * d for d in differences[name]]
        run_worst = min(slacks.items(), key=lambda item: item[1][0])
        run_top = {endpoint for endpoint, _ in sorted(slacks.items(), key=lambda item: item[1][0])[:count]}
        summary.append([
            name, f"{statistics.mean(spread_ps):+.0f}", f"{statistics.mean(abs(d) for d in spread_ps):.0f}",
            f"{max(spread_ps, key=abs):+.0f}", f"{sum(abs(d) <= 30 for d in spread_ps)}/{len(spread_ps)}",
            f"{slacks[reference_worst[0]][0]:.3f}", f"{run_worst[1][0]:.3f} {run_worst[0]}",
            f"{reference[run_worst[0]][0]:.3f}", f"{len(run_top & {e for e, _ in worst})}",
        ])
    summary_header = ["run", "mean diff ps", "mean abs ps", "largest ps", "within 30 ps",
              f"at {reference_name}'s worst", "own worst endpoint", f"{reference_name} there", "shared of worst"]
    title = (f"Summary against {reference_name} (worst {reference_worst[1][0]:.3f} ns at {reference_worst[0]}); "
             "a difference is the run's slack less the reference's")
    return table(title, summary_header, summary), endpoints, rows, header


def named_files(pairs, option):
    files = {}
    for pair in pairs:
        if "=" not in pair:
            raise InputError(f"{option} {pair}: expected NAME=FILE")
        name, path = pair.split("=", 1)
        files[name] = path
    return files


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's wire values and timing with sign-off's on one routed layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--wire-script", required=True, help="platform script of set_layer_rc and set_wire_rc lines")
    parser.add_argument("--rules", action="append", default=[], metavar="NAME=FILE", help="extraction rules")
    parser.add_argument("--cuts", action="append", default=[], metavar="NAME=TSV", help="cut resistances that an extraction took")
    parser.add_argument("--spef", action="append", default=[], metavar="NAME=FILE", help="extraction of the layout; the first is the reference")
    parser.add_argument("--raw-capacitance", action="store_true", help="leave out the corner scale in each *C_UNIT")
    parser.add_argument("--signoff-facts", required=True, help="sign-off's timing facts (sta.tsv) of the mode and corner")
    parser.add_argument("--paths", action="append", default=[], metavar="NAME=TSV", help="setup slack by endpoint of a layout session")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", required=True, help="per-endpoint table to write (TSV)")
    args = parser.parse_args()

    try:
        spef_files = named_files(args.spef, "--spef")
        path_files = named_files(args.paths, "--paths")
        cut_files = named_files(args.cuts, "--cuts")
        rule_files = named_files(args.rules, "--rules")
        if len(spef_files) < 2 or not path_files or not rule_files:
            raise InputError("give at least two --spef, one --paths and one --rules")

        progress(f"reading {args.tech_lef} and {args.wire_script}")
        lef_layers, lef_vias = read_lef(args.tech_lef)
        wire_script = read_wire_script(args.wire_script)
        rule_sets = {}
        for name, path in rule_files.items():
            progress(f"reading {name} rules {path}")
            rule_sets[name] = read_rules(path)
        cut_sets = {name: read_cuts(path) for name, path in cut_files.items()}
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file, lef_vias)
        routed = [name for name, net in design.items() if net["length"]]
        progress(f"{len(design):,} nets in the layout, {len(routed):,} of them routed")
        spefs = {}
        for name, path in spef_files.items():
            progress(f"reading {name} extraction {path}")
            spefs[name] = read_spef(path, args.raw_capacitance)
            missing = [net for net in routed if net not in spefs[name]]
            if missing:
                raise InputError(f"{path}: {len(missing):,} routed nets of the layout have no parasitics, {missing[0]} first")
            progress(f"{len(spefs[name]):,} nets")
        progress(f"reading {args.signoff_facts}")
        signoff_slacks = read_signoff_slacks(args.signoff_facts)
        runs = {}
        for name, path in path_files.items():
            progress(f"reading {name} slacks {path}")
            runs[name] = read_paths(path)
            missing = [endpoint for endpoint in signoff_slacks if endpoint not in runs[name]]
            if missing:
                raise InputError(f"{path}: {len(missing):,} of sign-off's setup endpoints are missing, {missing[0]} first")

        reference_name = next(iter(spefs))
        layers = [layer for layer in ROUTING_LAYERS if any(layer in net["length"] for net in design.values())]
        cuts = [cut for cut in CUT_LAYERS if any(cut in net["cuts"] for net in design.values())]
        fits = {}
        for name, spef in spefs.items():
            progress(f"fitting {name}")
            fits[name] = fit_layers(design, spef, layers, cuts)

        text = layer_tables(design, lef_layers, wire_script, rule_sets, cut_sets, fits)
        rows = []
        for name, spef in spefs.items():
            for clock in (False, True):
                resistance, capacitance = averages(design, spef, clock)
                rows.append([name, "clock" if clock else "signal", f"{resistance:.3f}", f"{capacitance:.3f}"])
        for key in ("wire_signal", "wire_clock"):
            if key in wire_script:
                rows.append(["estimate", key[5:], f"{wire_script[key]['resistance']:.3f}", f"{wire_script[key]['capacitance']:.3f}"])
        text += "\n" + table("Net totals over wire length (R in ohm/um with vias, C in fF/um)", ["source", "nets", "R", "C"], rows)
        for name, spef in spefs.items():
            if name != reference_name:
                progress(f"comparing {reference_name} with {name}")
                text += "\n" + ratio_tables(design, spefs[reference_name], spef, reference_name, name)

        progress(f"comparing the {args.count} worst setup endpoints")
        summary, endpoint_table, endpoint_rows, header = path_tables(signoff_slacks, runs, args.count, "signoff")
        text += "\n" + summary
        with open(args.report, "w") as report:
            report.write(text + "\n" + endpoint_table)
        with open(args.endpoints, "w") as endpoints:
            endpoints.write("\t".join(header) + "\n")
            for row in endpoint_rows:
                endpoints.write("\t".join(row) + "\n")
        print(text)
        progress(f"wrote {args.report} and {args.endpoints}")
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"rc_compare: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
