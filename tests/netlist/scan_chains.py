#!/usr/bin/env python3
# Scan chain lengths from the netlist

import argparse
import collections
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty import read_cells  # noqa: E402
from netlist import Netlist, NetlistError, short_name  # noqa: E402


def chain_ranges(text):
    """Turn 'core_clk=0-11' into the clock and its chain numbers."""
    clock, _, chains = text.partition("=")
    numbers = []
    for part in chains.split(","):
        first, _, last = part.partition("-")
        numbers.extend(range(int(first), int(last or first) + 1))
    return clock, numbers


class ChainTracer:
    def __init__(self, netlist, cells, scan_outputs):
        self.netlist = netlist
        self.scan_outputs = scan_outputs
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.scan_flops = set()
        self.clock_roots = {}

        # Index every pin by its net
        unknown = collections.Counter()
        for name, (cell_name, pins, line) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                unknown[cell_name] += 1
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if isinstance(net, tuple):
                    raise NetlistError(f"{netlist.path}:{line}: {cell_name} pin {pin} takes a concatenation")
                direction = cell.directions.get(pin)
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    raise NetlistError(f"{netlist.path}:{line}: {cell_name} has no pin {pin}")
            if {"SCD", "SCE"} <= set(cell.inputs) and "Q" in cell.outputs:
                self.scan_flops.add(name)
        for cell_name, count in sorted(unknown.items()):
            print(f"scan_chains: {count} instances of {cell_name}, not in the library, are not traced")

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    # Find the scan inputs and output ports that a net reaches through buffers
    def reached(self, net):
        found = []
        queue = [(net, False)]
        seen = {net}
        while queue:
            current, inverted = queue.pop()
            if current in self.scan_outputs:
                found.append(("port", current, inverted))
            for instance, pin in self.loads.get(current, []):
                if instance in self.scan_flops and pin == "SCD":
                    found.append(("flop", instance, inverted))
                    continue
                follower = self.cell_of(instance).follower()
                if follower is None:
                    continue
                output = self.cell_of(instance).outputs[0]
                next_net = self.pin_net(instance, output)
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    queue.append((next_net, inverted != follower[1]))
        return found

    # Follow one chain from its input port to its output port
    def trace(self, scan_in, scan_out):
        if scan_in not in self.netlist.inputs:
            return [], False, f"no input port {scan_in}"
        flops = []
        on_chain = set()
        inverted = False
        net = scan_in
        where = scan_in
        while True:
            targets = self.reached(net)
            if not targets:
                return flops, inverted, f"the output of {short_name(where)} reaches no scan input and no {scan_out}"
            if len(targets) > 1:
                names = ", ".join(short_name(target[1]) for target in targets[:4])
                return flops, inverted, f"the output of {short_name(where)} forks to {names}"
            kind, name, flipped = targets[0]
            inverted = inverted != flipped
            if kind == "port":
                if name != scan_out:
                    return flops, inverted, f"ends at {name}, not {scan_out}"
                return flops, inverted, None
            if name in on_chain:
                return flops, inverted, f"loops back to {short_name(name)}"
            flops.append(name)
            on_chain.add(name)
            net = self.pin_net(name, "Q")
            where = name
            if net is None:
                return flops, inverted, f"{short_name(name)} has no Q connection"

    # Trace a clock pin back through buffers and clock gates to its port
    def clock_root(self, net):
        path = []
        while net not in self.clock_roots:
            path.append(net)
            if len(path) > 64:
                root = "a loop"
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = net if net in self.netlist.inputs else f"undriven net {short_name(net)}"
                break
            instance, pin = driver
            cell = self.cell_of(instance)
            follower = cell.follower()
            if follower is not None:
                net = self.pin_net(instance, follower[0])
            elif cell.clock_gate_output == pin:
                net = self.pin_net(instance, cell.clock_gate_clock)
            else:
                root = f"logic ({short_name(instance)})"
                break
        else:
            root = self.clock_roots[net]
        for step in path:
            self.clock_roots[step] = root
        return root


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[], help="CLOCK=FIRST-LAST, the chains of one clock")
    parser.add_argument("--plusargs", help="write the lengths here as simulator plusargs")
    parser.add_argument("--listing", help="write each chain's flops here, one a line")
    args = parser.parse_args()

    for path in (args.plusargs, args.listing):
        if path and os.path.exists(path):
            os.remove(path)
    expected_clock = {}
    for text in args.clock:
        clock, numbers = chain_ranges(text)
        for number in numbers:
            expected_clock[number] = clock

    # Read the views
    start = time.monotonic()
    try:
        print(f"scan_chains: reading {args.liberty}")
        cells = read_cells(args.liberty)
        print(f"scan_chains: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        scan_outputs = {f"{args.scan_out}[{chain}]" for chain in range(args.chains)}
        tracer = ChainTracer(netlist, cells, scan_outputs & netlist.outputs)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1
    print(f"scan_chains: {len(netlist.instances)} instances, {len(tracer.scan_flops)} scan flops "
          f"({time.monotonic() - start:.1f} s)")

    # Trace each chain and check its clock
    failures = 0
    lengths = {}
    listing = []
    chained = set()
    print(f"scan_chains: {'chain':>5}  {'flops':>5}  {'clock':<10}  {'inverted':<8}  result")
    for chain in range(args.chains):
        flops, inverted, problem = tracer.trace(f"{args.scan_in}[{chain}]", f"{args.scan_out}[{chain}]")
        roots = collections.Counter(tracer.clock_root(tracer.pin_net(flop, "CLK")) for flop in flops)
        clock = roots.most_common(1)[0][0] if roots else "-"
        if problem is None and len(roots) > 1:
            problem = "mixes clocks " + ", ".join(f"{root} ({count})" for root, count in roots.items())
        if problem is None and chain in expected_clock and clock != expected_clock[chain]:
            problem = f"is clocked by {clock}, not {expected_clock[chain]}"
        if problem is None and not flops:
            problem = "has no flops"
        result = "ok" if problem is None else f"FAIL, broken after {len(flops)} flops: {problem}"
        print(f"scan_chains: {chain:>5}  {len(flops):>5}  {clock:<10}  {'yes' if inverted else 'no':<8}  {result}")
        if problem is not None:
            failures += 1
            continue
        lengths[chain] = (len(flops), inverted)
        chained.update(flops)
        listing.extend(f"{chain} {position} {flop}" for position, flop in enumerate(flops))

    # Every scan flop must sit on a chain
    unchained = sorted(tracer.scan_flops - chained)
    if failures == 0 and unchained:
        print(f"scan_chains: FAIL, {len(unchained)} scan flops on no chain, such as "
              + ", ".join(short_name(name) for name in unchained[:3]))
        failures += 1

    total = sum(length for length, _ in lengths.values())
    if failures:
        print(f"scan_chains: FAIL, {failures} {'problem' if failures == 1 else 'problems'}, {total} flops traced")
        return 1
    longest = max(length for length, _ in lengths.values())
    print(f"scan_chains: {args.chains} chains, {total} flops, longest {longest} "
          f"({time.monotonic() - start:.1f} s)")

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            for chain, (length, inverted) in sorted(lengths.items()):
                output.write(f"+chain_length_{chain}={length}\n+chain_inverted_{chain}={int(inverted)}\n")
    if args.listing:
        with open(args.listing, "w") as output:
            output.write("\n".join(listing) + "\n")
    print("scan_chains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
