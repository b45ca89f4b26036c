#!/usr/bin/env python3
"""Area table by unit, template fit function and layout stage."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

FIT = "u_search.u_template_fit."
SPLIT_UNITS = ("u_search", "u_accumulator")
STAGES = ("floorplan", "placed", "cts", "final")
COUNTED_CLASSES = ("CORE", "CORE ANTENNACELL")
GAP_LIMIT = 0.005

# Register groups of the template fit
# Each group names the function that its data cone belongs to and the row of
# its own flops.
FIT_REGISTERS = {
    "correlation_i": ("products", "correlation"),
    "correlation_q": ("products", "correlation"),
    "magnitude": ("phase metric", "magnitude"),
    "phase": ("best phase", "chosen"),
    "chosen_i": ("best phase", "chosen"),
    "chosen_q": ("best phase", "chosen"),
    "chosen_gain": ("best phase", "chosen"),
    "amplitude_i": ("amplitude", "amplitude"),
    "amplitude_q": ("amplitude", "amplitude"),
    "early_frame": ("early frame load", "early_frame"),
    "stage": ("control", "selects and control"),
    "frame_tap": ("control", "selects and control"),
    "pair": ("control", "selects and control"),
    "late_select": ("control", "selects and control"),
    "early_select": ("control", "selects and control"),
    "low_group": ("control", "selects and control"),
    "offset": ("control", "selects and control"),
    "high_first": ("control", "selects and control"),
    "low_valid": ("control", "selects and control"),
    "high_valid": ("control", "selects and control"),
}
FUNCTION_NAMES = {
    "products": "products and adder trees",
    "phase metric": "phase metric (magnitude)",
    "best phase": "best-phase search (phase, chosen)",
    "amplitude": "amplitude and gain",
    "early frame load": "early frame load",
    "control": "loop control, selects, read address",
}
LANE_SOURCES = {"residual", "fit:early_frame", "fit:late_select", "fit:early_select"}

# The fit's combinational outputs are the residual read request, which the
# search control's own logic passes on to the residual store
FIT_OUTPUT_UNIT = "u_search"

# Instances that the layout adds, by name
# A synthesized cell keeps its name, so the netlist is looked up first. Tie
# cells that repair gives a macro pin are named after the macro and are
# matched apart, as are the flow's own shared ones (macro_tie_).
ADDED_CLASSES = [
    ("rebuilt logic (remap)", r"remap"),
    ("timing repair buffers (rebuffer, split)", r"(rebuffer|split)"),
    ("design-rule repair buffers", r"(load_slew|fanout|max_|wire)"),
    ("port buffers (input, output)", r"(input|output)\d"),
    ("clock tree buffers and gates", r"(clkbuf|clkload|macro_clock|channel_clock)"),
    ("hold cells", r"hold\d"),
    ("spare cells and their ties", r"spare_"),
    ("antenna diodes", r"ANTENNA"),
    ("scan chain cells", r"scan"),
]
MACRO_TIES = "tie cells on macro pins"
HOLD_MACRO = "hold cells on macro inputs"
HOLD_OTHER = "hold cells elsewhere"
LAYOUT_ROWS = (
    ["synthesized netlist", "synthesized cells removed", "resized up", "resized down",
     "scan flops over plain flops"]
    + [name for name, _ in ADDED_CLASSES if name != "hold cells"]
    + [HOLD_MACRO, HOLD_OTHER, MACRO_TIES]
)


def fail(message):
    print(f"area_table: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"area_table: {message}", file=sys.stderr, flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty")
    parser.add_argument("--unit-netlist", help="netlist synthesized with every unit kept whole")
    parser.add_argument("--flat-netlist", help="netlist synthesized flat, for its total")
    parser.add_argument("--layout-netlist", help="synthesized netlist of the layout's build")
    for stage in STAGES:
        parser.add_argument(f"--{stage}-def", help=f"DEF of the {stage} stage")
    parser.add_argument("--cell-area", type=float, help="sign-off's cell_area_um2 of the final layout")
    parser.add_argument("--report", help="file that receives the tables")
    arguments = parser.parse_args()
    stage_defs = [getattr(arguments, f"{stage}_def") for stage in STAGES]
    if arguments.layout_netlist and not all(stage_defs):
        parser.error("--layout-netlist needs the DEF of every stage")
    if not (arguments.unit_netlist or arguments.layout_netlist):
        parser.error("give --unit-netlist, --layout-netlist or both")
    return arguments


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read cell sizes, classes and pin directions from LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.area = None
        self.directions = {}
        self.register = None
        self.control_pins = set()
        self.liberty_area = None


def read_lef(paths, masters):
    for path in paths:
        require(path)
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions.setdefault(pin, words[1].lower())
                elif words[0] == "CLASS" and pin is None and macro.kind is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: cannot read {line.strip()}")
                    macro.area = float(words[1]) * float(words[3])


# Read areas, pin directions and storage groups from Liberty
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\w+)\s*\([^)]*\)\s*;'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|(\})'
)


def read_liberty(paths, masters):
    for path in paths:
        require(path)
        with open(path) as liberty:
            text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
        stack = []
        for token in LIBERTY_TOKEN.finditer(text):
            group, group_name, _, attribute, value, close = token.groups()
            if close:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
                continue
            if group:
                stack.append((group, group_name.strip().strip('"')))
                kinds = [kind for kind, _ in stack]
                if kinds[-2:-1] == ["cell"] and group in ("ff", "latch"):
                    masters.setdefault(stack[-2][1], Master(stack[-2][1])).register = group
                continue
            if not attribute or len(stack) < 2:
                continue
            value = value.strip('"').strip()
            kinds = [kind for kind, _ in stack]
            if kinds[-1] == "cell" and attribute == "area":
                cell = masters.setdefault(stack[-1][1], Master(stack[-1][1]))
                cell.liberty_area = float(value)
            elif kinds[-2:] == ["cell", "pin"] and attribute == "direction":
                cell = masters.setdefault(stack[-2][1], Master(stack[-2][1]))
                cell.directions[stack[-1][1]] = value
            elif kinds[-2:] in (["cell", "ff"], ["cell", "latch"]) and attribute in ("clocked_on", "clear", "preset", "enable"):
                cell = masters[stack[-2][1]]
                cell.control_pins.update(re.findall(r"[A-Za-z_]\w*", value))
        if stack:
            fail(f"{path}: unbalanced braces")


def master_of(masters, name, where):
    master = masters.get(name)
    if master is None or master.area is None or master.kind is None:
        fail(f"{where}: no LEF size and class for {name}")
    return master


def direction(master, pin, where):
    found = master.directions.get(pin, master.directions.get(f"{pin}[0]"))
    if found is None:
        fail(f"{where}: no direction for pin {pin} of {master.name}")
    return found


# Read a flat gate-level netlist
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = []


NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([{},])|(\S)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
INSTANCE_HEAD = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def connection_nets(text, widths, where):
    nets = []
    for token in NET_TOKEN.finditer(text):
        escaped, plain, index, constant, punctuation, other = token.groups()
        if other:
            fail(f"{where}: cannot read the connection {text.strip()}")
        if punctuation:
            continue
        if constant:
            bits = constant.split("'")[0]
            nets.extend(["(constant)"] * int(bits))
        elif escaped:
            nets.append(escaped)
        elif index is not None:
            nets.append(f"{plain}[{index}]")
        elif plain in widths:
            high, low = widths[plain]
            step = -1 if high >= low else 1
            nets.extend(f"{plain}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(plain)
    return nets


def split_pins(body, where):
    pins = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        opening = body.find("(", start)
        if opening < 0:
            fail(f"{where}: cannot read the pin list")
        pin = body[start + 1:opening].strip()
        depth = 1
        cursor = opening + 1
        while depth:
            if cursor >= len(body):
                fail(f"{where}: unbalanced pin list")
            character = body[cursor]
            if character == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            cursor += 1
        pins.append((pin, body[opening + 1:cursor - 1]))
        position = cursor
    return pins


def read_netlist(path):
    require(path)
    progress(f"reading {path}")
    instances = {}
    widths = {}
    outputs = set()
    with open(path) as netlist:
        lines = netlist.readlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        stripped = line.strip()
        if not stripped or stripped.startswith("/*") or stripped.startswith("//"):
            continue
        first = stripped.split()[0].split("(")[0]
        if first == "module":
            while not lines[number - 1].rstrip().endswith(");"):
                number += 1
            continue
        if first == "endmodule":
            continue
        if first == "assign":
            fail(f"{path}:{number}: assignments are not read: {stripped}")
        declared = DECLARATION.match(line)
        if declared:
            kind, high, low, name = declared.groups()
            name = name.lstrip("\\")
            if high is not None:
                widths[name] = (int(high), int(low))
            if kind == "output":
                if high is None:
                    outputs.add(name)
                else:
                    outputs.update(connection_nets(name, widths, path))
            continue
        head = INSTANCE_HEAD.match(line)
        if not head or head.group(1) in KEYWORDS:
            fail(f"{path}:{number}: cannot read {stripped}")
        where = f"{path}:{number}"
        body = []
        while True:
            if number >= len(lines):
                fail(f"{where}: the instance does not end")
            text = lines[number]
            number += 1
            if text.strip() == ");":
                break
            if not text.lstrip().startswith("."):
                fail(f"{path}:{number}: cannot read {text.strip()}")
            body.append(text)
        instance = Instance(head.group(2).lstrip("\\"), head.group(1))
        for pin, text in split_pins("".join(body), where):
            instance.pins.append((pin, connection_nets(text, widths, where)))
        if instance.name in instances:
            fail(f"{where}: instance {instance.name} appears twice")
        instances[instance.name] = instance
    if not instances:
        fail(f"no cells in {path}")
    return instances, outputs


# Split a netlist into standard cells and macros
def standard_cells(instances, masters, path):
    cells = {}
    macros = 0
    for instance in instances.values():
        master = master_of(masters, instance.master, path)
        if master.kind == "BLOCK":
            macros += 1
        elif master.kind in COUNTED_CLASSES:
            cells[instance.name] = instance
        else:
            fail(f"{path}: {instance.name} is a {master.kind} cell ({instance.master})")
    return cells, macros


def unit_of(name):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "(top level)"
    if parts[0] in SPLIT_UNITS and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "/" + parts[1]
    return parts[0]


class Table:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)

    def rows(self, header, rows, widths):
        line = f"{header[0]:<{widths[0]}}" + "".join(f"{title:>{width}}" for title, width in zip(header[1:], widths[1:]))
        self.add(line)
        self.add("-" * len(line))
        for row in rows:
            if row is None:
                self.add("-" * len(line))
                continue
            text = f"{row[0]:<{widths[0]}}"
            for value, width in zip(row[1:], widths[1:]):
                text += f"{format_value(value):>{width}}"
            self.add(text)


def format_value(value):
    if value is None or value == "":
        return ""
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,d}"
    return f"{value:,.0f}"


def flop_logic(cells, masters, path):
    counts = Counter()
    areas = Counter()
    for instance in cells.values():
        master = master_of(masters, instance.master, path)
        kind = "flops" if master.register == "ff" else "logic"
        counts[kind] += 1
        areas[kind] += master.area
    return counts, areas


# Tabulate cells and area by unit
def unit_table(table, unit_cells, unit_macros, flat_path, masters, unit_path):
    counts = defaultdict(Counter)
    areas = defaultdict(Counter)
    for instance in unit_cells.values():
        master = masters[instance.master]
        kind = "flops" if master.register == "ff" else "logic"
        unit = unit_of(instance.name)
        counts[unit][kind] += 1
        areas[unit][kind] += master.area
    total_area = sum(sum(area.values()) for area in areas.values())
    order = sorted(areas, key=lambda unit: -sum(areas[unit].values()))
    rows = []
    for unit in order:
        area = sum(areas[unit].values())
        rows.append([unit, counts[unit]["flops"], areas[unit]["flops"], counts[unit]["logic"],
                     areas[unit]["logic"], sum(counts[unit].values()), area, f"{100 * area / total_area:.1f}"])
    rows.append(None)
    unit_counts, unit_areas = flop_logic(unit_cells, masters, unit_path)
    liberty_total = sum(masters[instance.master].liberty_area or 0.0 for instance in unit_cells.values())
    liberty_netlist = "the netlist with every unit kept whole"
    rows.append(["total, units kept whole", unit_counts["flops"], unit_areas["flops"], unit_counts["logic"],
                 unit_areas["logic"], sum(unit_counts.values()), sum(unit_areas.values()), "100.0"])
    if flat_path:
        flat_instances, _ = read_netlist(flat_path)
        flat_cells, _ = standard_cells(flat_instances, masters, flat_path)
        flat_counts, flat_areas = flop_logic(flat_cells, masters, flat_path)
        liberty_total = sum(masters[instance.master].liberty_area or 0.0 for instance in flat_cells.values())
        liberty_netlist = "the netlist synthesized flat"
        rows.append(["total, synthesized flat", flat_counts["flops"], flat_areas["flops"], flat_counts["logic"],
                     flat_areas["logic"], sum(flat_counts.values()), sum(flat_areas.values()),
                     f"{100 * sum(flat_areas.values()) / total_area:.1f}"])
    table.add("Cell area by unit (synthesis with every unit kept whole, um2)")
    table.add()
    table.rows(["unit", "flops", "um2", "logic", "um2", "cells", "um2", "%"], rows,
               [30, 8, 11, 9, 11, 9, 11, 7])
    table.add()
    table.add(f"Flops are the cells with a flip-flop group. Logic is every other cell, so buffers, "
              f"ties and the clock gates are in it. Macros ({unit_macros}) are left out.")
    differing = sorted(name for name, master in masters.items()
                       if master.liberty_area is not None and master.area is not None
                       and abs(master.liberty_area - master.area) > 0.001)
    if differing:
        table.add(f"Areas are the LEF sizes that sign-off counts. The Liberty gives "
                  f"{' and '.join(differing)} other areas, so synthesis reports "
                  f"{liberty_total:,.0f} um2 for {liberty_netlist}.")
    table.add()


# Tabulate the template fit by function
def fit_table(table, instances, top_outputs, masters, path):
    fit = {name: instance for name, instance in instances.items() if name.startswith(FIT)}
    if not fit:
        fail(f"{path} holds no cell of {FIT.rstrip('.')}")

    # Map every net to its driver and readers
    driver = {}
    readers = defaultdict(list)
    for instance in instances.values():
        master = master_of(masters, instance.master, path)
        for pin, nets in instance.pins:
            pin_direction = direction(master, pin, f"{path}: {instance.name}")
            for net in nets:
                if net == "(constant)":
                    continue
                if pin_direction == "output":
                    if net in driver:
                        fail(f"{path}: net {net} has two drivers, {driver[net].name} and {instance.name}")
                    driver[net] = instance
                else:
                    readers[net].append(instance)

    # Name the register group of each fit flop
    group_of = {}
    for name, instance in fit.items():
        master = masters[instance.master]
        if master.register is None:
            continue
        if master.register != "ff":
            fail(f"{path}: {name} is a latch")
        base = re.match(r"[A-Za-z_]\w*", name[len(FIT):]).group(0)
        if base not in FIT_REGISTERS:
            fail(f"{path}: the fit register {name} is in no group")
        group_of[name] = base

    def is_logic(instance):
        return instance is not None and instance.name in fit and instance.name not in group_of

    def input_nets(instance):
        master = masters[instance.master]
        for pin, nets in instance.pins:
            if direction(master, pin, path) != "output" and pin not in master.control_pins:
                yield from (net for net in nets if net != "(constant)")

    # Walk back from each group's data pins
    functions = defaultdict(set)
    starts = defaultdict(list)
    for name, base in group_of.items():
        starts[FIT_REGISTERS[base][0]].extend(input_nets(fit[name]))
    output_bits = 0
    for name, instance in fit.items():
        if not is_logic(instance):
            continue
        master = masters[instance.master]
        for pin, nets in instance.pins:
            if direction(master, pin, path) != "output":
                continue
            for net in nets:
                outside = [reader.name for reader in readers[net] if reader.name not in fit]
                if net in top_outputs:
                    outside.append(f"port {net}")
                if not outside:
                    continue
                strange = [reader for reader in outside if unit_of(reader) != FIT_OUTPUT_UNIT]
                if strange:
                    fail(f"{path}: fit output {net} is read by {strange[0]}, which no function covers")
                starts["control"].append(net)
                output_bits += 1
    for function, nets in starts.items():
        pending = list(nets)
        seen = functions[function]
        while pending:
            source = driver.get(pending.pop())
            if is_logic(source) and source.name not in seen:
                seen.add(source.name)
                pending.extend(input_nets(source))

    # Collect the kinds of source behind each logic cell
    kinds = {}

    def source_kind(net):
        source = driver.get(net)
        if source is None:
            return {"port"}
        if source.name in group_of:
            return {"fit:" + group_of[source.name]}
        if source.name not in fit:
            if ".g_template[" in source.name:
                return {"template"}
            if source.name.startswith("u_search.u_residual_store."):
                return {"residual"}
            return {"other"}
        return kinds[source.name]

    for name in fit:
        if not is_logic(fit[name]) or name in kinds:
            continue
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in kinds:
                continue
            if expanded:
                found = set()
                for net in input_nets(fit[current]):
                    found |= source_kind(net)
                kinds[current] = found
                continue
            stack.append((current, True))
            for net in input_nets(fit[current]):
                source = driver.get(net)
                if is_logic(source) and source.name not in kinds:
                    stack.append((source.name, False))

    # Give each cell one row
    rows = Counter()
    row_areas = Counter()
    membership = defaultdict(set)
    for function, names in functions.items():
        for name in names:
            membership[name].add(function)
    for name, instance in fit.items():
        area = masters[instance.master].area
        if name in group_of:
            row = "registers: " + FIT_REGISTERS[group_of[name]][1]
        elif not membership[name]:
            row = "in no data cone"
        elif len(membership[name]) > 1:
            row = "shared: " + " + ".join(sorted(membership[name]))
        elif "products" in membership[name]:
            lane = kinds[name] & LANE_SOURCES
            template = "template" in kinds[name]
            if lane and not template:
                row = "lane-tap selection"
            elif template and not lane:
                row = "template coefficient selection"
            else:
                row = FUNCTION_NAMES["products"]
        else:
            row = FUNCTION_NAMES[next(iter(membership[name]))]
        rows[row] += 1
        row_areas[row] += area

    fit_area = sum(masters[instance.master].area for instance in fit.values())
    order = ["lane-tap selection", "template coefficient selection", FUNCTION_NAMES["products"]]
    order += [FUNCTION_NAMES[key] for key in ("phase metric", "best phase", "amplitude", "control", "early frame load")]
    order += sorted(row for row in rows if row.startswith("shared: "))
    order += ["in no data cone"]
    order += ["registers: " + row for row in
              ("correlation", "magnitude", "chosen", "amplitude", "early_frame", "selects and control")]
    body = [[row, rows[row], row_areas[row], f"{100 * row_areas[row] / fit_area:.1f}"] for row in order if rows[row]]
    unplaced = set(rows) - set(order)
    if unplaced:
        fail(f"no place in the fit table for {sorted(unplaced)}")
    if sum(rows.values()) != len(fit) or abs(sum(row_areas.values()) - fit_area) > 0.01:
        fail("the fit rows do not add up to the fit")
    body.append(None)
    body.append(["template fit", len(fit), fit_area, "100.0"])
    table.add("Template fit by function (u_search/u_template_fit, data cones, um2)")
    table.add()
    table.rows(["function", "cells", "um2", "%"], body, [46, 9, 11, 7])
    table.add()
    table.add("A cell is in the cone of a group when it lies on a combinational path from a flop or a "
              "module input to that group's data pins. The products' cone is split by what reaches each "
              "cell. Lane-tap selection reaches the residual data, the early frame or the lane selects "
              "and no template bit, so it also holds what synthesis built from the lane taps alone before "
              "the partial products. Template coefficient selection reaches template bits but none of those. "
              f"The read address is the cone of the fit's combinational outputs ({output_bits} bits), which "
              "the search control reads.")
    table.add()


# Read the instances of a DEF, and the nets that touch the kept ones
def read_def(path, keep):
    require(path)
    progress(f"reading {path}")
    components = []
    kept = set()
    nets = []
    section = None
    statement = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        fail(f"{path}: cannot read {line.strip()}")
                    name = unescape(words[1])
                    components.append((name, words[2]))
                    if keep(name):
                        kept.add(name)
            elif section == "NETS" and kept:
                if words[0] == "-":
                    statement = words[2:]
                    net = unescape(words[1])
                elif statement is not None:
                    statement.extend(words)
                else:
                    continue
                ends = [statement.index(word) for word in ("+", ";") if word in statement]
                if not ends:
                    continue
                terms = statement[:min(ends)]
                statement = None
                connections = []
                for index in range(0, len(terms), 4):
                    if terms[index] != "(" or index + 3 >= len(terms) or terms[index + 3] != ")":
                        fail(f"{path}: cannot read the connections of net {net}")
                    connections.append((unescape(terms[index + 1]), unescape(terms[index + 2])))
                if any(instance in kept for instance, _ in connections):
                    nets.append(connections)
    if not components:
        fail(f"no components in {path}")
    return components, nets


def plain_twin(masters, name):
    twin = re.sub(r"^sg13g2_sdf", "sg13g2_df", name)
    if twin == name:
        return None
    if twin not in masters or masters[twin].area is None:
        fail(f"no plain twin {twin} for {name}")
    return twin


# Break one stage down into classes
def layout_stage(path, synthesized, masters):
    prefixes = [(name, re.compile(pattern)) for name, pattern in ADDED_CLASSES]
    counts = Counter()
    areas = Counter()
    direct = 0.0
    direct_cells = 0
    seen = set()
    unknown = []
    holds = set()
    macros = set()
    instance_master = {}
    hold_pattern = dict(prefixes)["hold cells"]
    components, nets = read_def(path, lambda name: name not in synthesized and hold_pattern.match(name))
    for name, master_name in components:
        master = master_of(masters, master_name, path)
        instance_master[name] = master
        if master.kind == "BLOCK":
            macros.add(name)
    for name, master_name in components:
        master = instance_master[name]
        if master.kind not in COUNTED_CLASSES:
            continue
        direct += master.area
        direct_cells += 1
        if name in synthesized:
            seen.add(name)
            original = masters[synthesized[name]]
            if master.name == original.name:
                continue
            twin = plain_twin(masters, master.name)
            base = master
            if twin and original.register == "ff":
                base = masters[twin]
                counts["scan flops over plain flops"] += 1
                areas["scan flops over plain flops"] += master.area - base.area
            change = base.area - original.area
            if base.name != original.name:
                row = "resized up" if change >= 0 else "resized down"
                counts[row] += 1
                areas[row] += change
            continue
        for row, pattern in prefixes:
            if pattern.match(name):
                break
        else:
            owner = re.match(r"(.+)_\d+$", name)
            is_tie = master.name in ("sg13g2_tielo", "sg13g2_tiehi")
            if is_tie and (name.startswith("macro_tie_") or (owner and owner.group(1) in macros)):
                row = MACRO_TIES
            else:
                unknown.append(f"{name} ({master.name})")
                continue
        if row == "hold cells":
            holds.add(name)
            continue
        counts[row] += 1
        areas[row] += master.area
    if unknown:
        more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
        fail(f"no class fits {', '.join(unknown[:5])}{more} in {path}")

    # Split the hold cells by what their output reaches
    if holds:
        outputs = {}
        for connections in nets:
            for instance, pin in connections:
                if instance in holds and direction(instance_master[instance], pin, path) == "output":
                    outputs[instance] = connections
        for hold in holds:
            reached = False
            visited = {hold}
            pending = [hold]
            while pending and not reached:
                for instance, pin in outputs.get(pending.pop(), []):
                    if instance in macros and direction(instance_master[instance], pin, path) == "input":
                        reached = True
                    elif instance in holds and instance not in visited:
                        visited.add(instance)
                        pending.append(instance)
            row = HOLD_MACRO if reached else HOLD_OTHER
            counts[row] += 1
            areas[row] += instance_master[hold].area

    # Count the synthesized netlist and what left it
    counts["synthesized netlist"] = len(synthesized)
    areas["synthesized netlist"] = sum(masters[master].area for master in synthesized.values())
    for name, master in synthesized.items():
        if name not in seen:
            counts["synthesized cells removed"] += 1
            areas["synthesized cells removed"] -= masters[master].area
    return counts, areas, (direct_cells, direct), components


# Tabulate what the layout adds, stage by stage
def stage_rows(results, stages):
    rows = []
    for row in LAYOUT_ROWS:
        values = [row]
        for stage in stages:
            counts, areas, _, _ = results[stage]
            values += [counts[row] or "", areas[row] if counts[row] else ""]
        rows.append(values)
    rows.append(None)
    rows.append(["total"] + [value for stage in stages for value in ("", sum(results[stage][1].values()))])
    rows.append(["cell_area_um2 (LEF areas of the DEF)"] + [value for stage in stages for value in results[stage][2]])
    return rows


def layout_table(table, arguments, masters):
    instances, _ = read_netlist(arguments.layout_netlist)
    cells, _ = standard_cells(instances, masters, arguments.layout_netlist)
    synthesized = {name: instance.master for name, instance in cells.items()}
    results = {}
    for stage in STAGES:
        results[stage] = layout_stage(getattr(arguments, f"{stage}_def"), synthesized, masters)

    # Require the classes to add up to the cells of each stage
    gaps = []
    for stage in STAGES:
        total = sum(results[stage][1].values())
        direct = results[stage][2][1]
        if abs(total - direct) > GAP_LIMIT * direct:
            gaps.append(f"the {stage} classes add to {total:,.0f} um2 against {direct:,.0f} um2 of cells "
                        f"({total - direct:+,.0f} um2)")
    final_total = sum(results["final"][1].values())
    if arguments.cell_area is not None and abs(final_total - arguments.cell_area) > GAP_LIMIT * arguments.cell_area:
        gaps.append(f"the final classes add to {final_total:,.0f} um2 against the given cell_area_um2 "
                    f"{arguments.cell_area:,.0f} um2 ({final_total - arguments.cell_area:+,.0f} um2)")

    rows = stage_rows(results, ("placed", "final"))
    if arguments.cell_area is not None:
        rows.append(["cell_area_um2 given", "", "", "", arguments.cell_area])
    table.add("What the layout adds (classes of cells, um2)")
    table.add()
    table.rows(["class", "placed", "um2", "final", "um2"], rows, [42, 9, 11, 9, 11])
    table.add()
    table.add("A resized cell counts the area of its new master less that of its synthesized one, taken "
              "on the plain twin of a scan flop. Removed cells count negative. A hold cell is on a macro "
              "input when its output net, directly or through further hold cells, reaches an input pin "
              "of a macro. Fill and the macros are left out.")
    table.add()

    table.add("Classes by stage (cells and um2)")
    table.add()
    table.rows(["class"] + [title for stage in STAGES for title in (stage, "um2")], stage_rows(results, STAGES),
               [42] + [9, 11] * len(STAGES))
    table.add()
    return results, gaps, synthesized


# Tabulate the flops and their scan overhead
def flop_table(table, components, synthesized, masters):
    counts = Counter()
    spares = Counter()
    for name, master_name in components:
        if masters[master_name].register == "ff":
            counts[master_name] += 1
            if name.startswith("spare_"):
                spares[master_name] += 1
    if not counts:
        fail("no flops in the final layout")
    synthesized_counts = Counter(name for name in synthesized.values() if masters[name].register == "ff")
    rows = []
    overhead = 0.0
    spare_overhead = 0.0
    for name in sorted(set(counts) | set(synthesized_counts)):
        master = masters[name]
        twin = plain_twin(masters, name)
        extra = master.area - masters[twin].area if twin else 0.0
        overhead += extra * counts[name]
        spare_overhead += extra * spares[name]
        rows.append([name, synthesized_counts[name] or "", counts[name] or "", spares[name] or "",
                     f"{master.area:.2f}", master.area * counts[name] if counts[name] else "",
                     extra * counts[name] if twin and counts[name] else ""])
    rows.append(None)
    total_area = sum(masters[name].area * count for name, count in counts.items())
    rows.append(["total", sum(synthesized_counts.values()), sum(counts.values()), sum(spares.values()), "",
                 total_area, overhead])
    table.add("Flops by master (synthesized netlist and final layout)")
    table.add()
    table.rows(["master", "synthesized", "final", "spares", "um2 each", "final um2", "scan um2"], rows,
               [22, 12, 8, 8, 10, 11, 11])
    table.add()
    table.add(f"Scan costs {overhead:,.0f} um2 over plain flops in the final layout, {spare_overhead:,.0f} um2 "
              f"of it in spare flops, which is {100 * overhead / total_area:.1f}% of the flop area. Each scan "
              f"flop counts its area less that of its plain twin (sg13g2_sdfrbpq_1 against sg13g2_dfrbpq_1).")
    table.add()


def main():
    arguments = parse_args()
    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)
    masters = {}
    read_lef(arguments.lef, masters)
    read_liberty(arguments.liberty, masters)
    table = Table()

    # Tabulate the units and the template fit
    if arguments.unit_netlist:
        instances, outputs = read_netlist(arguments.unit_netlist)
        cells, macros = standard_cells(instances, masters, arguments.unit_netlist)
        unit_table(table, cells, macros, arguments.flat_netlist, masters, arguments.unit_netlist)
        progress("walking the template fit's cones")
        fit_table(table, instances, outputs, masters, arguments.unit_netlist)

    # Tabulate the layout classes and the flops
    gaps = []
    if arguments.layout_netlist:
        results, gaps, synthesized = layout_table(table, arguments, masters)
        flop_table(table, results["final"][3], synthesized, masters)

    text = "\n".join(table.lines)
    print(text)
    if gaps:
        fail("; ".join(gaps))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
        progress(f"wrote {arguments.report}")
    print("area_table: pass, every instance has a class and the classes add up")


if __name__ == "__main__":
    main()
