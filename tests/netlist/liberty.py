# Cell pins from a Liberty file

import re

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_gate_clock = None
        self.clock_gate_output = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def follower(self):
        """Give (input, inverted) for a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == source:
            return source, False
        if function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            return source, True
        return None


def read_cells(path):
    """Read every cell's pin directions, output functions and clock gate pins."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), open(path).read(), flags=re.DOTALL)
    cells = {}
    stack = []
    cell = None
    for number, line in enumerate(text.splitlines(), 1):
        opens = line.count("{")
        closes = line.count("}")
        if opens > 1 or (opens and closes):
            raise ValueError(f"{path}:{number}: more than one brace on a line is not read")
        if opens:
            group = GROUP.match(line)
            if not group:
                raise ValueError(f"{path}:{number}: cannot read group {line.strip()!r}")
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[cell.name] = cell
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and cell is not None and len(stack) == 3 and stack[-1][0] == "pin":
            pin = stack[-1][1]
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "direction":
                cell.directions[pin] = value
            elif key == "function":
                cell.functions[pin] = value
            elif key == "clock_gate_clock_pin" and value == "true":
                cell.clock_gate_clock = pin
            elif key == "clock_gate_out_pin" and value == "true":
                cell.clock_gate_output = pin
        if closes:
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced closing brace")
            if stack.pop()[0] == "cell":
                cell = None
    if stack:
        raise ValueError(f"{path}: ends inside group {stack[-1][0]}")
    if not cells:
        raise ValueError(f"{path}: no cells read")
    return cells
