#!/usr/bin/env python3
"""Count the cells of each unit in a netlist synthesized with every unit
kept whole, so that each gate is named by the path of its unit.

Usage: unit_sizes.py NETLIST [FLAT_NETLIST]

Prints one row per unit (the search and accumulator units also by their
sub-units) and the total. With a second netlist, synthesized flat, it also
prints that netlist's total. Exits 1 if a netlist holds no cells or a cell
line cannot be read.
"""
import re
import sys
from collections import Counter

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\(')
SPLIT_UNITS = ('u_search', 'u_accumulator')


def count(path):
    units = Counter()
    with open(path) as netlist:
        for line in netlist:
            if not re.match(r'^\s*(sg13g2_|RM_)', line):
                continue
            match = CELL.match(line)
            if not match:
                sys.exit(f'unit_sizes: FAIL, cannot read the cell line: {line.strip()}')
            parts = re.split(r'[./]', match.group(2).lstrip('\\'))
            if len(parts) == 1:
                unit = '(top level)'
            elif parts[0] in SPLIT_UNITS and len(parts) > 2 and parts[1].startswith('u_'):
                unit = parts[0] + '/' + parts[1]
            else:
                unit = parts[0]
            units[unit] += 1
    if not units:
        sys.exit(f'unit_sizes: FAIL, no cells in {path}')
    return units


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    units = count(sys.argv[1])
    for unit in sorted(units):
        print(f'{units[unit]:8,d}  {unit}')
    print(f'{sum(units.values()):8,d}  total, units kept whole')
    if len(sys.argv) == 3:
        flat = count(sys.argv[2])
        print(f'{sum(flat.values()):8,d}  total, synthesized flat')


if __name__ == '__main__':
    main()
