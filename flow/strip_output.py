#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a wire.

Usage: strip_output.py NETLIST PORT OUTPUT

The equivalence proof compares a netlist with a reference that lacks the
port. Exits 1 if the port is not an output of the netlist's module.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, port, output = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"strip_output: FAIL, no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_output: FAIL, {port} is not in the port list of {source}")
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
    if not declaration.search(text):
        sys.exit(f"strip_output: FAIL, {port} is not declared as an output in {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    open(output, "w").write(text)
    print(f"strip_output: {source} without output {port}, written to {output}")


if __name__ == "__main__":
    main()
