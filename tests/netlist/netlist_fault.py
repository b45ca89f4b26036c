#!/usr/bin/env python3
# Netlist copy with pins tied to constants

import argparse
import fnmatch
import re
import sys

HEADER = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def instance_headers(text):
    """Map each instance name, without its escape, to where its statement starts."""
    headers = {}
    for match in HEADER.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        headers[match.group(2).lstrip("\\")] = match.start()
    return headers


def tie(text, start, pin, value):
    """Connect a pin of the instance at start to a constant; give the text and the old net."""
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\s*\\\S+\s+|[^()]*)\)")
    found = list(connection.finditer(statement))
    if len(found) != 1:
        raise ValueError(f"pin {pin} found {len(found)} times")
    statement = statement[:found[0].start()] + f".{pin}({value})" + statement[found[0].end():]
    return text[:start] + statement + text[end:], found[0].group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with pins tied to constants.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "VALUE"),
                        help="tie a pin of the instance of exactly this name")
    parser.add_argument("--tie-matching", nargs=3, action="append", default=[], metavar=("PATTERN", "PIN", "VALUE"),
                        help="tie a pin of every instance whose name matches this glob")
    args = parser.parse_args()

    text = open(args.source).read()
    headers = instance_headers(text)
    print(f"netlist_fault: {len(headers)} instances in {args.source}")

    # Collect the edits
    edits = []
    for name, pin, value in args.tie:
        name = name.lstrip("\\")
        if name not in headers:
            print(f"netlist_fault: FAIL, no instance {name}")
            return 1
        edits.append((headers[name], name, pin, value))
    for pattern, pin, value in args.tie_matching:
        names = sorted(name for name in headers if fnmatch.fnmatchcase(name, pattern))
        if not names:
            print(f"netlist_fault: FAIL, no instance matches {pattern}")
            return 1
        edits.extend((headers[name], name, pin, value) for name in names)
    if not edits:
        print("netlist_fault: FAIL, nothing to tie")
        return 1

    # Apply them from the end, so earlier offsets stay valid
    for start, name, pin, value in sorted(edits, reverse=True):
        try:
            text, old_net = tie(text, start, pin, value)
        except ValueError as error:
            print(f"netlist_fault: FAIL, {name}: {error}")
            return 1
        print(f"netlist_fault: {name} pin {pin} moved from {old_net} to {value}")
    with open(args.target, "w") as output:
        output.write(text)
    print(f"netlist_fault: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
