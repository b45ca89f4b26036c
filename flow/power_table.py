#!/usr/bin/env python3
"""Power by register group, from sign-off's power report and a workload VCD."""

import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ("core_clk", "corr_clk", "apb_pclk")
GATE_CELL = "sg13g2_slgcp_1"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
FLOP = re.compile(r"sg13g2_(sdf|df|dll|dlh)")

# Register groups of the power plan
# Each flop falls in the first group whose pattern matches its instance name.
GROUPS = [
    ("spare flops", r"spare_"),
    ("ingest FIFO entries", r"u_ingest_fifo\.(entry\[|g_entry)"),
    ("ingest FIFO read data", r"u_ingest_fifo\.(beat_data|beat_first)"),
    ("ingest FIFO pointers and synchronizers", r"u_ingest_fifo\."),
    ("pass-through stages", r"u_pass_through\."),
    ("accumulator read capture", r"u_accumulator\.u_lane\d\.captured"),
    ("accumulator lanes, gated", r"u_accumulator\.u_lane\d\."),
    ("accumulator control", r"u_accumulator\."),
    ("report store", r"u_search\.u_report\.store\["),
    ("report output", r"u_search\.u_report\.report_data"),
    ("report held record", r"u_search\.u_report\.held_"),
    ("report control", r"u_search\.u_report\."),
    ("residual read data", r"u_search\.u_residual_store\.(read_data|g_capture)"),
    ("residual write data", r"u_search\.u_residual_store\.(bank_data|g_data)"),
    ("residual bank access", r"u_search\.u_residual_store\."),
    ("edge scan magnitudes", r"u_search\.u_edge_scan\.(current|next|best)_magnitude"),
    ("edge scan control", r"u_search\.u_edge_scan\."),
    ("noise floor magnitudes", r"u_search\.u_noise_floor\.magnitude"),
    ("noise floor sum and threshold", r"u_search\.u_noise_floor\."),
    ("template fit, gated", r"u_search\.u_template_fit\."),
    ("subtraction, gated", r"u_search\.u_subtract\."),
    ("search control", r"u_search\."),
    ("settings, template and gains, gated", r"u_registers\.g_"),
    ("register file", r"u_registers\."),
    ("APB bridge", r"u_apb_bridge\."),
    ("reset synchronizers", r"u_\w+_reset_sync\."),
]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="sign-off's layout/final.v")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell and macro Liberty, for pin directions")
    parser.add_argument("--vcd", required=True, help="workload VCD of the RTL")
    parser.add_argument("--activity-log", required=True, help="sign-off's activity/run.log, with its clock counts")
    parser.add_argument("--scope", default="cir_top_tb.dut", help="the design's scope in the VCD")
    parser.add_argument("--csv", required=True, help="table by register group")
    parser.add_argument("--registers", help="table by register")
    parser.add_argument("--def", dest="def_file", help="sign-off's layout/final.def, for the clock tree's figures")
    return parser.parse_args()


def fail(message):
    print(f"power_table: FAIL, {message}")
    sys.exit(1)


# Read pin directions from Liberty
def read_directions(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs[cell]
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pin found in the Liberty files")
    return outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


# Read the flat netlist: instances with their pins
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for found in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = found.group(1), clean(found.group(2)), found.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)", body):
            if pin.group(2).strip():
                pins[pin.group(1)] = clean(pin.group(2))
        instances[name] = (cell, pins)
    if len(instances) < 1000:
        fail(f"only {len(instances)} instances read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as file:
        rows = csv.DictReader(file, delimiter="\t")
        for row in rows:
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail(f"no instance in {path}")
    return power


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return None


# Name the RTL signals that may hold a flop, innermost first
# Unpacked arrays appear in the VCD element by element, packed ones whole.
def registers_of(name):
    base = re.sub(r"\$.*$", "", name)
    candidates = []
    while True:
        found = re.match(r"(.*)\[(\d+)\]$", base)
        if not found:
            break
        base = found.group(1)
        candidates.append(base)
    return candidates or [base]


def read_vcd(path, scope, wanted, clocks):
    """Return the change times of each wanted signal and the rising edges of each clock."""
    prefix = scope.split(".")
    stack = []
    codes = collections.defaultdict(list)
    clock_codes = {}
    changes = collections.defaultdict(set)
    edges = collections.defaultdict(int)
    last = {}
    time = 0
    with open(path) as file:
        for line in file:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
                continue
            if line.startswith("$upscope"):
                stack.pop()
                continue
            if line.startswith("$var"):
                parts = line.split()
                code, name = parts[3], parts[4]
                if stack[:len(prefix)] != prefix:
                    continue
                full = ".".join(stack[len(prefix):] + [name])
                if full in wanted:
                    codes[code].append(full)
                if len(stack) == len(prefix) and name in clocks:
                    clock_codes[code] = name
                continue
            if line.startswith("$enddefinitions"):
                break
        for line in file:
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "01xzXZ":
                code, value = line[1:].strip(), line[0]
            elif line[0] in "bB":
                value, code = line[1:].split()
            else:
                continue
            if code in clock_codes:
                if value == "1" and last.get(code) == "0":
                    edges[clock_codes[code]] += 1
                last[code] = value
            if code in codes:
                previous = last.get(code)
                last[code] = value
                if previous is not None and time > 0 and "x" not in previous:
                    for full in codes[code]:
                        changes[full].add(time)
    return changes, edges, set(full for names in codes.values() for full in names)


# Read the placed cells' centres from a DEF, in microns
def read_places(path, instances):
    places = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        name = found.group(1).replace("\\", "")
        if name in instances:
            places[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
    if len(places) < len(instances) // 2:
        fail(f"only {len(places)} placed cells in {path}")
    return places


def tree_figures(instances, loads, tree_cells, sink_clock, places):
    """Print the clock trees' buffers, their fanout, and how far each gate lies from its flops."""
    for port in CLOCK_PORTS:
        cells = [name for name, root in tree_cells.items() if root == port]
        masters = collections.Counter(instances[name][0] for name in cells if instances[name][0] != GATE_CELL)
        leaves = []
        for name in cells:
            if instances[name][0] == GATE_CELL:
                continue
            pins = instances[name][1]
            out = pins.get("X") or pins.get("Y")
            sinks = [load for load, pin in loads.get(out, []) if load in sink_clock]
            if sinks:
                leaves.append(len(sinks))
        sizes = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in sorted(masters.items()))
        average = sum(leaves) / len(leaves) if leaves else 0.0
        print(f"power_table: tree {port}: {sum(masters.values())} buffers ({sizes}), "
              f"{len(leaves)} drive sinks, {average:.1f} sinks each on average, at most {max(leaves, default=0)}")
    for name, root in sorted(tree_cells.items()):
        if instances[name][0] != GATE_CELL:
            continue
        sinks = []
        stack = [instances[name][1]["GCLK"]]
        while stack:
            net = stack.pop()
            for load, pin in loads.get(net, []):
                if load in sink_clock:
                    sinks.append(load)
                elif load in tree_cells:
                    pins = instances[load][1]
                    stack.append(pins.get("X") or pins.get("Y") or pins.get("GCLK"))
        if name not in places or not sinks:
            fail(f"gate {name} has no place or no sink")
        gate_x, gate_y = places[name]
        distances = sorted(abs(places[sink][0] - gate_x) + abs(places[sink][1] - gate_y) for sink in sinks)
        print(f"power_table: gate {name} on {root}: {len(sinks)} sinks, "
              f"median {distances[len(distances) // 2]:.0f} um, farthest {distances[-1]:.0f} um")


def main():
    args = parse_args()
    outputs = read_directions(args.liberty)
    instances = read_netlist(args.netlist)
    power = read_power(args.instances)
    print(f"power_table: {len(instances)} instances, {len(power)} rows of power")

    # Index the nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f"no Liberty cell {cell} for {name}")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Trace the clock trees from their ports
    # A buffer or inverter passes the clock on, a gate passes it to GCLK, and
    # every other load is a sink.
    tree_cells = {}
    sink_clock = {}
    sink_gate = {}
    sink_path = {}
    for port in CLOCK_PORTS:
        stack = [(port, [], None)]
        while stack:
            net, path, gate = stack.pop()
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                pins = instances[name][1]
                if cell == GATE_CELL and pin == "CLK":
                    tree_cells[name] = port
                    stack.append((pins["GCLK"], path + [name], name))
                elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell) and pin == "A":
                    tree_cells[name] = port
                    out = pins.get("X") or pins.get("Y")
                    stack.append((out, path + [name], gate))
                else:
                    sink_clock[name] = port
                    sink_gate[name] = gate
                    sink_path[name] = path

    if args.def_file:
        tree_figures(instances, loads, tree_cells, sink_clock, read_places(args.def_file, instances))

    # Give every sink a group
    flops = {name: cell for name, (cell, pins) in instances.items() if FLOP.match(cell)}
    sink_group = {}
    for name in sink_clock:
        cell = instances[name][0]
        if cell.startswith("RM_"):
            sink_group[name] = "SRAM macros"
        elif name in flops:
            group = group_of(name)
            if group is None:
                fail(f"flop {name} is in no group")
            sink_group[name] = group
        else:
            sink_group[name] = "other clock loads"
    missing = [name for name in flops if name not in sink_clock]
    if missing:
        fail(f"{len(missing)} flops reached by no clock, first {missing[0]}")

    # Share each tree cell among the sinks below it
    below = collections.defaultdict(collections.Counter)
    for name, path in sink_path.items():
        for cell in path:
            below[cell][sink_group[name]] += 1
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    tree_internal = tree_switching = 0.0
    for cell, counts in below.items():
        internal, switching, leakage, total = power.get(cell, (0.0, 0.0, 0.0, 0.0))
        if cell not in power:
            fail(f"no power for clock cell {cell}")
        key = "gate" if instances[cell][0] == GATE_CELL else "tree"
        tree_internal += internal + leakage
        tree_switching += switching
        whole = sum(counts.values())
        for group, count in counts.items():
            table[group][key + "_cells"] += (internal + leakage) * count / whole
            table[group][key + "_wires"] += switching * count / whole
    for cell in tree_cells:
        if cell not in below:
            fail(f"clock cell {cell} drives no sink")

    # Give each flop its own power and count
    for name, cell in flops.items():
        group = sink_group[name]
        table[group]["flops"] += 1
        table[group]["flop_w"] += power[name][3]
        if sink_gate[name]:
            table[group]["gated"] += 1

    # Share the logic among the groups whose data inputs it reaches
    # A cell that reaches no flop is left to the outputs.
    reach = {}

    def reached(net):
        if net in reach:
            return reach[net]
        reach[net] = frozenset()
        groups = set()
        for name, pin in loads.get(net, []):
            if name in sink_group and name not in tree_cells and name in flops:
                groups.add(sink_group[name])
            elif instances[name][0].startswith("RM_"):
                groups.add("SRAM macros")
            elif instances[name][0] == GATE_CELL:
                groups |= set(below[name])
            elif name in tree_cells or PHYSICAL.match(instances[name][0]) or name in flops:
                continue
            else:
                for output in outputs[instances[name][0]]:
                    out_net = instances[name][1].get(output)
                    if out_net:
                        groups |= reached(out_net)
        if not loads.get(net) or not groups:
            groups = groups or {"outputs and unloaded logic"}
        reach[net] = frozenset(groups)
        return reach[net]

    sys.setrecursionlimit(1000000)
    logic_w = 0.0
    physical_w = sum(row[3] for name, row in power.items() if name not in instances)
    for name, (cell, pins) in instances.items():
        if name in flops or name in tree_cells or cell.startswith("RM_"):
            continue
        if name not in power:
            fail(f"no power for {name}")
        if PHYSICAL.match(cell):
            physical_w += power[name][3]
            continue
        groups = set()
        for output in outputs[cell]:
            if output in pins:
                groups |= reached(pins[output])
        groups = groups or {"outputs and unloaded logic"}
        for group in groups:
            table[group]["logic_w"] += power[name][3] / len(groups)
        logic_w += power[name][3]
    macro_w = sum(power[name][3] for name, (cell, pins) in instances.items() if cell.startswith("RM_"))
    table["SRAM macros"]["macro_w"] += macro_w

    # Count the cycles in which each group loads new data
    candidates = {name: registers_of(name) for name in flops}
    everyone = set(register for names in candidates.values() for register in names)
    changes, edges, found = read_vcd(args.vcd, args.scope, everyone, CLOCK_PORTS)
    wanted = {}
    lost = collections.Counter()
    lost_names = collections.defaultdict(list)
    for name, names in candidates.items():
        chosen = next((register for register in names if register in found), None)
        if chosen is None:
            lost[sink_group[name]] += 1
            lost_names[sink_group[name]].append(name)
            continue
        wanted[chosen] = sink_group[name]
    for group, count in sorted(lost.items()):
        print(f"power_table: note, {count} flops of {group} have no register in the VCD, such as {lost_names[group][0]}")
    # Hold the VCD to the run that sign-off's power came from
    counted = {}
    for line in open(args.activity_log):
        count = re.match(r"SIGNOFF clock (\w+) [\d.]+ (\d+)", line)
        if count:
            counted[count.group(1)] = int(count.group(2))
    for port in CLOCK_PORTS:
        if port not in counted:
            fail(f"no cycle count of {port} in {args.activity_log}")
        if abs(edges[port] - counted[port]) > 0.01 * counted[port]:
            fail(f"{edges[port]} cycles of {port} in the VCD, {counted[port]} in sign-off's workload run")
    group_times = collections.defaultdict(set)
    group_clocks = collections.defaultdict(collections.Counter)
    for name in flops:
        group_clocks[sink_group[name]][sink_clock[name]] += 1
    for register, group in wanted.items():
        group_times[group] |= changes.get(register, set())
        table[group]["registers"] += 1
        if register in found:
            table[group]["seen"] += 1

    # Write the table
    rows = []
    for group, figures in table.items():
        clock = "/".join(port for port, count in group_clocks[group].most_common())
        cycles = edges[group_clocks[group].most_common(1)[0][0]] if group_clocks[group] else 0
        share = len(group_times[group]) / cycles if cycles and figures.get("seen") else None
        clock_w = figures["tree_cells"] + figures["tree_wires"] + figures["gate_cells"] + figures["gate_wires"]
        total = figures["flop_w"] + clock_w + figures["logic_w"] + figures["macro_w"]
        rows.append({
            "group": group,
            "clock": clock,
            "flops": int(figures["flops"]),
            "gated_flops": int(figures["gated"]),
            "load_share_pct": "" if share is None else f"{100 * share:.2f}",
            "flop_mw": f"{1e3 * figures['flop_w']:.3f}",
            "tree_buffers_mw": f"{1e3 * (figures['tree_cells'] + figures['gate_cells']):.3f}",
            "tree_wires_mw": f"{1e3 * (figures['tree_wires'] + figures['gate_wires']):.3f}",
            "logic_mw": f"{1e3 * figures['logic_w']:.3f}",
            "macro_mw": f"{1e3 * figures['macro_w']:.3f}",
            "total_mw": f"{1e3 * total:.3f}",
        })
    rows.sort(key=lambda row: -float(row["total_mw"]))
    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    everything = sum(row[3] for row in power.values())
    counted = sum(float(row["total_mw"]) for row in rows) / 1e3 + physical_w
    print(f"power_table: cycles core_clk {edges['core_clk']}, corr_clk {edges['corr_clk']}, apb_pclk {edges['apb_pclk']}")
    print(f"power_table: clock tree cells {1e3 * tree_internal:.3f} mW, their wires and pins {1e3 * tree_switching:.3f} mW")
    print(f"power_table: logic {1e3 * logic_w:.3f} mW, macros {1e3 * macro_w:.3f} mW, fill and taps {1e3 * physical_w:.3f} mW")
    print(f"power_table: {1e3 * counted:.3f} mW in the table, {1e3 * everything:.3f} mW in the report")
    if abs(counted - everything) > 1e-3 * everything:
        fail(f"the table holds {1e3 * counted:.3f} mW of {1e3 * everything:.3f} mW")
    for row in rows:
        print("  " + "  ".join(f"{value}" for value in row.values()))
    if args.registers:
        with open(args.registers, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["register", "group", "changes"])
            for register, group in sorted(wanted.items()):
                writer.writerow([register, group, len(changes.get(register, ()))])
    print("power_table: pass")


if __name__ == "__main__":
    main()
