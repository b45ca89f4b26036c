#!/usr/bin/env python3
"""Find the nets of the base netlist that an ECO connects to, by function.

Usage: eco_nets.py REVISION NETLIST LIBERTY OUTPUT_TCL

The base netlist keeps its registers' names, but synthesis and repair name
the gates and nets between them freely. Each revision lists the functions
that it needs, written over register outputs. The script simulates the
combinational logic of a region of the netlist on random register values
and keeps each net whose values equal the function, or a pair of nets whose
OR does. It writes a Tcl dict of the nets found, for the ECO script, and
exits 1 when a function is matched by no net or by nets that disagree.
The equivalence proof of the ECO netlist confirms the choice.
"""
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "netlist"))
from liberty import read_cells  # noqa: E402
from netlist import Netlist, short_name  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)|^RM_")


class Simulator:
    """Bit-parallel two-state simulation of a flat netlist's gates."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for name, (cell, pins, _) in netlist.instances.items():
            view = cells.get(cell)
            if view is None:
                continue
            for pin in view.outputs:
                net = pins.get(pin)
                if isinstance(net, str):
                    self.driver[net] = (name, cell, pins, pin)
        self.values = {}
        self.compiled = {}

    def reset(self, leaves):
        self.values = dict(leaves)

    def is_gate(self, net):
        entry = self.driver.get(net)
        return entry is not None and not SEQUENTIAL.search(entry[1])

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.cells[cell].functions.get(pin)
            if text is None:
                raise SystemExit(f"eco_nets: FAIL, {cell} pin {pin} has no function")
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"([A-Za-z_]\w*)", r"inputs['\1']", text)
            self.compiled[key] = compile(text, f"{cell}.{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("'"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if not self.is_gate(current):
                raise SystemExit(f"eco_nets: FAIL, {short_name(current)} is no gate output and has no value")
            _, cell, pins, pin = self.driver[current]
            missing = [pins[name] for name in self.cells[cell].inputs
                       if isinstance(pins.get(name), str) and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] for name in self.cells[cell].inputs
                      if isinstance(pins.get(name), str)}
            self.values[current] = eval(self.function(cell, pin), {}, {"inputs": inputs}) & MASK
            stack.pop()
        return self.values[net]


def bits(value_list, bit):
    word = 0
    for index, value in enumerate(value_list):
        if (value >> bit) & 1:
            word |= 1 << index
    return word


def register_bit(name):
    """Net of a register output bit, as the netlist names it."""
    return "\\" + name


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# Queries
# Each gives the region's candidate nets, the register values to drive, and
# the functions wanted, as lists of pattern values.

def crossing_query(simulator, draw):
    """Change order 1: the base crossing test's eight outputs."""
    prefix = "u_search.u_edge_scan.u_crossing_test."
    candidates = [net for net, entry in simulator.driver.items()
                  if short_name(entry[0]).startswith(prefix) and simulator.is_gate(net)]
    threshold = [draw.randrange(1 << 16) if draw.random() < 0.8 else draw.randrange(1 << 20)
                 for _ in range(PATTERNS)]
    in_window = [int(draw.random() < 0.8) for _ in range(PATTERNS)]
    magnitude = []
    for tap in range(8):
        values = []
        for index in range(PATTERNS):
            near = threshold[index] + draw.randrange(-3, 4)
            values.append(max(0, min(0xFFFF, near)) if draw.random() < 0.3 else draw.randrange(1 << 16))
        magnitude.append(values)
    leaves = {register_bit("u_search.u_edge_scan.current_in_window"): bits(in_window, 0)}
    for bit in range(20):
        leaves[register_bit(f"u_search.u_noise_floor.threshold[{bit}]")] = bits(threshold, bit)
    for tap in range(8):
        for bit in range(16):
            leaves[register_bit(f"u_search.u_edge_scan.current_magnitude[{16 * tap + bit}]")] = \
                bits(magnitude[tap], bit)
    wanted = {}
    for tap in range(8):
        wanted[f"crossing_{tap}"] = [int(in_window[index] and magnitude[tap][index] > threshold[index])
                                     for index in range(PATTERNS)]
    return candidates, leaves, wanted, False


def saturation_query(simulator, draw):
    """Change order 2: each lane's overflow above and below the 16-bit range."""
    candidates = []
    leaves = {}
    wanted = {}
    for lane in range(4):
        prefix = f"u_accumulator.u_lane{lane}."
        first = [int(draw.random() < 0.1) for _ in range(PATTERNS)]
        leaves[register_bit(prefix + "stage2_first")] = bits(first, 0)
        for part, offset in (("i", 0), ("q", 16)):
            captured = []
            for _ in range(PATTERNS):
                choice = draw.random()
                if choice < 0.3:
                    captured.append(draw.randrange(0x7E00, 0x8000))
                elif choice < 0.6:
                    captured.append(draw.randrange(0x8000, 0x8200))
                else:
                    captured.append(draw.randrange(1 << 16))
            sample = [draw.randrange(1 << 10) for _ in range(PATTERNS)]
            for bit in range(16):
                leaves[register_bit(f"{prefix}captured[{offset + bit}]")] = bits(captured, bit)
            for bit in range(10):
                leaves[register_bit(f"{prefix}stage2_{part}[{bit}]")] = bits(sample, bit)
            overflow = []
            for index in range(PATTERNS):
                total = (0 if first[index] else signed(captured[index], 16)) + signed(sample[index], 10)
                overflow.append(int(total > 32767 or total < -32768))
            wanted[f"lane{lane}_{part}"] = overflow
        region = set()
        stack = [pins["D"] for name, (cell, pins, _) in simulator.netlist.instances.items()
                 if short_name(name).startswith(prefix + "write_data[")]
        while stack:
            net = stack.pop()
            if net in region or not simulator.is_gate(net):
                continue
            region.add(net)
            _, cell, pins, _ = simulator.driver[net]
            stack.extend(pins[name] for name in simulator.cells[cell].inputs if isinstance(pins.get(name), str))
        candidates.extend(sorted(region))
    return candidates, leaves, wanted, True


QUERIES = {"eco1": crossing_query, "eco2": saturation_query}


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in QUERIES:
        sys.exit(__doc__)
    revision, netlist_path, liberty_path, output = sys.argv[1:]
    print(f"eco_nets: reading {netlist_path}")
    simulator = Simulator(Netlist(netlist_path), read_cells(liberty_path))
    draw = random.Random(1)
    candidates, leaves, wanted, pairs = QUERIES[revision](simulator, draw)
    for net in leaves:
        if net not in simulator.driver:
            sys.exit(f"eco_nets: FAIL, register output {short_name(net)} is not in the netlist")
    simulator.reset(leaves)
    values = {net: simulator.value(net) for net in candidates}
    print(f"eco_nets: {len(candidates)} candidate nets, {len(wanted)} functions, {PATTERNS} patterns")

    # Match each function by one net, else by the OR of two, either polarity
    # A net that matches inverted is written with the flag 1, and the ECO
    # script puts an inverter behind it.
    signals = []
    for net, value in values.items():
        signals.append((net, 0, value))
        signals.append((net, 1, ~value & MASK))
    found = {}
    for name, pattern in wanted.items():
        target = bits(pattern, 0)
        ones = bin(target).count("1")
        if ones < 50 or PATTERNS - ones < 50:
            sys.exit(f"eco_nets: FAIL, {name} is {ones} of {PATTERNS} ones, too few to tell nets apart")
        single = sorted((inverted, short_name(net), net) for net, inverted, value in signals if value == target)
        if single:
            found[name] = [(single[0][2], single[0][0])]
        elif pairs:
            parts = [(net, inverted, value) for net, inverted, value in signals
                     if value and value & ~target & MASK == 0]
            matches = []
            for index, (first, first_inverted, first_value) in enumerate(parts):
                for second, second_inverted, second_value in parts[index + 1:]:
                    if first != second and first_value | second_value == target:
                        matches.append((first_inverted + second_inverted, short_name(first), short_name(second),
                                        [(first, first_inverted), (second, second_inverted)]))
            if matches:
                found[name] = sorted(matches)[0][3]
        if name not in found:
            sys.exit(f"eco_nets: FAIL, no net of the region computes {name}")
        terms = ", ".join(("not " if inverted else "") + short_name(net) for net, inverted in found[name])
        print(f"eco_nets: {name} = OR of {terms}")

    with open(output, "w") as tcl:
        tcl.write(f"# Generated by flow/eco_nets.py from {netlist_path}; do not edit.\n")
        tcl.write("# Each function maps to its nets, each with 1 where it is taken inverted.\n")
        tcl.write("set eco_nets [dict create]\n")
        for name, nets in found.items():
            listed = " ".join("{{" + short_name(net) + "} " + str(inverted) + "}" for net, inverted in nets)
            tcl.write(f"dict set eco_nets {name} [list {listed}]\n")
    print(f"eco_nets: {len(found)} functions matched, written to {output}")


if __name__ == "__main__":
    main()
